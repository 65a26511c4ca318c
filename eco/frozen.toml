# written by eco/frozen.py from the splice report of the ECO run (build/eco03/splice.txt)
[frozen]
start = "build/flow/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V1", "M2", "V2", "M3", "V3", "M4"]
except = [
  "FILLER_507_1054",
  "FILLER_507_1056",
  "FILLER_507_1058",
  "FILLER_507_1060",
  "FILLER_95_1452",
  "FILLER_95_1454",
  "FILLER_95_1456",
  "FILLER_95_1458",
  "FILLER_95_1460",
  "FILLER_95_1462",
]
reason = "the 4 cells of the ECO (prefix eco03_) stand over fillers, which were removed; the masks of the ECO nets' wiring are the layers listed"
