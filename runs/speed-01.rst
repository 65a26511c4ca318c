Speed 01: the 2.0 netlist placed and routed at 1.15 GHz
=======================================================

The first run of release 2.0 takes the RTL with only ECO 01's history-port fix and ECO 02's
clock-switch pin order merged, synthesizes it against the 869.5 ps constraints and runs the flow
of commit 33849b0 through placement, clock trees, routing and the ECO stage (``make eco-repair
THREADS=8``, build folder empty). The question was which classes of logic miss at 869.5 ps, and
which fix each class needs: Vt, sizing, placement or RTL.

Start area and outline
----------------------

Synthesis gives 58,515 cells and misses its own estimate of the clock by 25 ps on the path
u_trigger.trig_out to the trig_out pin. The floorplan then measures the start::

    FLOORPLAN cells 10245.4 scan 1439.8 macros 5071.9 die 218.700 x 145.800 = 31886.5 um2 (formula 31931.9 um2)
    FLOORPLAN fixed outline 219.132 x 146.070 kept, +0.24% from the formula
    PINS 361 pins placed from flow/pins_1.2.tsv

The cells after the scan swap (11,685 um2) lie inside the window of 11,556 to 11,901 um2 in
which release 1.2's die stays within 1% of the utilization's die, and the die (32,008.6 um2) is
under the cap of 32,361 um2. The block keeps 1.2's outline and every pin's place, which the
floorplan DEF confirms pin by pin against the 1.2 floorplan (361 signal pins, none moved).

Setup by class
--------------

``make report-classes`` counts the setup ends of func_hs and func_ls at the slow corner that fail
or lie within a margin, by class of logic. On the placed layout (ideal clocks, estimated wires)
no end fails in either mode. Ends within 60 ps of failing, func_hs (func_ls gives the same)::

    class         ends   worst ps  path
    trig_port        4     33.4    u_trigger.trig_stage[0] -> trig_stage[0]
    crc_loop        57     35.4    u_dec_up.s1_data1[13] -> u_dec_up.crc_q[2][13]
    decoder          6     34.8    u_dec_dn.s3_end[74] -> u_dec_dn.seq_window[0]
    formatter        4     46.2    u_formatter.g_engine[1].u_engine.pkt_rd_ptr[1] -> u_output.trace_data[52]
    reassembly       1     59.4    u_rsm_up.ctx_slot[1][1] -> u_rsm_up.cmd_wr_data[54]

History port, trigger, trace port, func_ls 4:1 crossings, clock gates, front ends and registers
have no end within 60 ps. On the routed layout (propagated clocks, extracted parasitics, before
the ECO stage) no end fails either, and 18 ends lie within 30 ps: 14 in the CRC loop (worst 18.8
ps, u_dec_up.s1_crc_alt[1] to u_dec_up.crc_q[1][14]), 2 in the decoder (29.2 ps) and 2 in
reassembly (28.2 ps). The flow's own timing by stage, worst setup and hold of func_hs::

    stage                    SS setup   SS hold   FF setup   FF hold
    clock trees, repaired      -7.9      26.0      159.6       8.2     (1 end, CRC loop)
    routed                     18.8      30.3      171.8      10.2
    final, ECO stage           18.8      30.3      171.8      10.3

The fix chosen for every class is the repair's own: LVT in the first pass and SLVT in the
second, with sizing. The CRC update stays a one-cycle loop and no class needed an RTL change, so
the RTL is frozen as merged.

Trace and trigger ports
-----------------------

The review expected trig_out and trace_ready to miss by about 30 ps at 869.5 ps. Their worst
slacks at SS in func_hs::

    port            placed   routed
    trig_out          39.2     51.3
    trig_stage[*]     33.4     52.1
    trace_valid      194.8     91.0
    trace_data[*]    177.8    143.8
    trace_ready       89.6     36.3

On the routed layout trig_out's register (SDFHx4, RVT) sees the clock at 303.6 ps, 53 ps after
the mean arrival that the output budget counts from (250.7 ps at the reference register). Its
QN takes 109.3 ps into the 19 fF of the inverter and pin, and one LVT INVx3 drives the 20 fF
port load in 68.6 ps. trace_ready passes a LVT port buffer (30.5 ps) and five gates of the skid
counter's next state (260 ps) into u_formatter.u_output.skid_count[1], an LVT flop whose clock
arrives 42 ps before the mean. Both close with the cells that the repair chose, without moving
the registers or changing the port's ready handling.

Spare cells and the scan_en tree
--------------------------------

The place stage inserts 66 spare groups on a 13.18 um grid (16 x 11 points, clear of the macros,
the PLL keep-out, the front ends' band and the die edges)::

    SPARES 66 groups of 10 cells, 660 cells and 132 ties, 1.0% of 66259 instances, pitch 13.18 um, grid 16 x 11
    SPARES mix NAND2x1 132, NOR2x1 132, INVx1 132, BUFx2 66, AOI22x1 66, OAI22x1 66, DFFHQNx1 66

The clock tree stage lists the sinks of each clock and finds no spare flop among them (core_clk
19,804 register clock pins, ls_clk 2,384, wclk_dn 1,194, wclk_up 1,195, ring_clk 267). The
scan_en stage removes the 877 buffers that placement repair put on the net and builds 585 in
four levels below a port buffer, 44 to 45 SE pins a leaf, all 22,586 SE pins reached.

Not checked here
----------------

The sign-off command's timing of this layout is in run record Release 2.0. The class report
reads the slow corner and the two functional modes only; hold and the scan modes are in the
stage lines above.
