# written by eco/frozen.py from the splice report of the ECO run (build/eco03/splice.txt)
[frozen]
start = "build/flow/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "ECO 03 adds 4 cells (prefix eco03_) over fillers, and its nets' wiring changes only M1, V1, M2, V2, M3, V3, M4"
