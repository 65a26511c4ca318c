#!/usr/bin/env python3
"""Changes a copy of the trace output registers so that the head register loads only when it will
hold a valid record, and trace_data keeps the last record while trace_valid is low."""

import argparse

OLD = """    if (head_free) begin
      trace_data <= (skid_count != 2'd0) ? skid_head : push_data;"""
NEW = """    if (head_free && ((skid_count != 2'd0) | push)) begin
      trace_data <= (skid_count != 2'd0) ? skid_head : push_data;"""

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True, help="lce_fmt_output.sv to change in place")
args = parser.parse_args()

with open(args.rtl) as handle:
    text = handle.read()
if text.count(OLD) != 1:
    raise SystemExit("break_trace: the head register load was not found exactly once in %s" % args.rtl)
with open(args.rtl, "w") as handle:
    handle.write(text.replace(OLD, NEW))
print("PORT trace_data")
