"""Stream the final DEF to GDS with the standard-cell layouts merged in."""
import argparse
import glob
import os

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.path.abspath(args.platform)
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config

    # The technology file names its LEF relative to the DEF's folder, and a DEF read from elsewhere
    # would lose its vias, so every LEF is given here by its absolute path.
    lef_dir = os.path.join(platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(lef_dir, f"{macro}.lef") for macro in args.macros]
    config.lef_files = lefs
    config.read_lef_with_def = False

    # CELL LAYOUTS
    # The kit's cell layouts replace the LEF views. The SRAMs have no layout in the kit and keep
    # their LEF view: pins and outline only, as black boxes.
    layouts = []
    for vt in ("R", "L", "SL"):
        cells = db.Layout()
        cells.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
        layouts.append(cells)
    config.macro_layouts = layouts

    layout = db.Layout()
    layout.read(os.path.abspath(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # CHECKS
    # Every placed cell other than an SRAM must have its drawn layout.
    missing = set()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name in args.macros:
            continue
        if cell.is_empty() or cell.is_ghost_cell():
            missing.add(cell.name)
    if missing:
        raise SystemExit("merge_gds: no layout for " + " ".join(sorted(missing)))

    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            cell.delete()

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out} with {len(list(top.each_inst()))} instances")


if __name__ == "__main__":
    main()
