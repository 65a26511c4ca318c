# written by scripts/eco_patch.py --frozen from build/eco/eco_report.txt
[frozen]
start = "build/start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_066720_",
  "_066721_",
  "_066722_",
  "_066724_",
  "_066726_",
  "_066731_",
  "_066736_",
  "_066741_",
  "_066773_",
  "_066861_",
  "_066865_",
  "_066866_",
  "_066868_",
  "_066872_",
  "_066877_",
  "_066882_",
  "_066887_",
  "_066920_",
  "_069326_",
  "_069327_",
  "_069332_",
  "_069333_",
  "_069334_",
  "_069389_",
  "_069390_",
  "_069391_",
  "_069395_",
  "_084278_",
  "_084333_",
  "_084334_",
  "_084335_",
  "_084336_",
  "_084337_",
  "_084338_",
  "_084339_",
  "_084340_",
  "_084341_",
  "_084342_",
  "_084343_",
  "_084454_",
  "_084512_",
  "_084514_",
  "_084515_",
  "_084516_",
  "_084517_",
  "_084518_",
  "_084519_",
  "_089984_",
  "_089985_",
  "_089986_",
  "_089990_",
  "_089991_",
  "_095172_",
  "_095174_",
  "_095176_",
  "_095178_",
  "_095180_",
  "_095182_",
  "_095184_",
  "_095186_",
  "_095188_",
  "_095190_",
  "_095192_",
  "_095194_",
  "_095196_",
  "_095198_",
  "_095200_",
  "_095201_",
  "_095202_",
  "_095203_",
  "_095204_",
  "_095205_",
  "_095207_",
  "_095208_",
  "_095209_",
  "_095210_",
  "_095211_",
  "_095212_",
  "_095213_",
  "_095214_",
  "_095215_",
  "_095217_",
  "_095219_",
  "_095220_",
  "_095221_",
  "_095222_",
  "_095223_",
  "_095225_",
  "_095226_",
  "_095227_",
  "_095228_",
  "_095229_",
  "_095230_",
  "_095231_",
  "_095232_",
  "_095233_",
  "_095234_",
  "_095235_",
  "_095236_",
  "_095237_",
  "_095238_",
  "_095239_",
  "_095240_",
  "_095241_",
  "_095242_",
  "_095243_",
  "_095245_",
  "_095246_",
  "_095247_",
  "_095319_",
  "_095320_",
  "_095322_",
  "_095324_",
  "_095326_",
  "_095328_",
  "_095330_",
  "_095331_",
  "_095332_",
  "_095334_",
  "_095336_",
  "_095338_",
  "_095340_",
  "_095342_",
  "_095344_",
  "_095346_",
  "_095348_",
  "_095350_",
  "_095352_",
  "_095354_",
  "_095356_",
  "_095358_",
  "_095359_",
  "_095360_",
  "_095362_",
  "_095364_",
  "_095366_",
  "_095368_",
  "_095370_",
  "_095371_",
  "_095372_",
  "_095373_",
  "_095374_",
  "_095375_",
  "_095376_",
  "_095377_",
  "_095378_",
  "_095379_",
  "_095380_",
  "_095381_",
  "_095382_",
  "_095383_",
  "_095384_",
  "_095385_",
  "_095386_",
  "_095387_",
  "_095389_",
  "_095391_",
  "rebuffer1133",
  "rebuffer1147",
  "rebuffer2673",
  "rebuffer2699",
  "rebuffer2700",
  "rebuffer2701",
  "rebuffer2702",
  "rebuffer2703",
  "rebuffer2704",
  "rebuffer2705",
  "rebuffer2706",
  "rebuffer3809",
  "rebuffer4758",
  "rebuffer4759",
  "remap5091",
  "remap5832",
  "remap5833",
  "remap5895",
  "remap5896",
]
reason = "the functional ECO removes the gates that its new logic left without a load; its own cells (prefix eco_), the fillers that it moved and its threshold swaps on start paths stand on no start cell and in no clock tree"
