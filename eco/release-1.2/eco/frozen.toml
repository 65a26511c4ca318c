# written by scripts/eco_patch.py --frozen from build/eco2/eco_report.txt
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "rebuffer1",
  "rebuffer10",
  "rebuffer100",
  "rebuffer101",
  "rebuffer102",
  "rebuffer103",
  "rebuffer104",
  "rebuffer105",
  "rebuffer106",
  "rebuffer107",
  "rebuffer108",
  "rebuffer109",
  "rebuffer11",
  "rebuffer110",
  "rebuffer111",
  "rebuffer112",
  "rebuffer114",
  "rebuffer115",
  "rebuffer116",
  "rebuffer117",
  "rebuffer118",
  "rebuffer12",
  "rebuffer120",
  "rebuffer121",
  "rebuffer122",
  "rebuffer123",
  "rebuffer124",
  "rebuffer125",
  "rebuffer126",
  "rebuffer127",
  "rebuffer128",
  "rebuffer129",
  "rebuffer13",
  "rebuffer130",
  "rebuffer131",
  "rebuffer132",
  "rebuffer133",
  "rebuffer134",
  "rebuffer135",
  "rebuffer136",
  "rebuffer137",
  "rebuffer138",
  "rebuffer139",
  "rebuffer14",
  "rebuffer140",
  "rebuffer141",
  "rebuffer142",
  "rebuffer143",
  "rebuffer144",
  "rebuffer145",
  "rebuffer146",
  "rebuffer147",
  "rebuffer148",
  "rebuffer149",
  "rebuffer15",
  "rebuffer150",
  "rebuffer151",
  "rebuffer152",
  "rebuffer153",
  "rebuffer154",
  "rebuffer155",
  "rebuffer156",
  "rebuffer157",
  "rebuffer158",
  "rebuffer159",
  "rebuffer16",
  "rebuffer160",
  "rebuffer161",
  "rebuffer162",
  "rebuffer163",
  "rebuffer165",
  "rebuffer166",
  "rebuffer167",
  "rebuffer169",
  "rebuffer17",
  "rebuffer170",
  "rebuffer171",
  "rebuffer172",
  "rebuffer173",
  "rebuffer174",
  "rebuffer175",
  "rebuffer176",
  "rebuffer177",
  "rebuffer178",
  "rebuffer179",
  "rebuffer18",
  "rebuffer180",
  "rebuffer181",
  "rebuffer182",
  "rebuffer183",
  "rebuffer185",
  "rebuffer186",
  "rebuffer187",
  "rebuffer188",
  "rebuffer189",
  "rebuffer19",
  "rebuffer190",
  "rebuffer191",
  "rebuffer192",
  "rebuffer193",
  "rebuffer195",
  "rebuffer196",
  "rebuffer197",
  "rebuffer198",
  "rebuffer199",
  "rebuffer2",
  "rebuffer20",
  "rebuffer200",
  "rebuffer201",
  "rebuffer202",
  "rebuffer203",
  "rebuffer204",
  "rebuffer205",
  "rebuffer206",
  "rebuffer207",
  "rebuffer208",
  "rebuffer209",
  "rebuffer21",
  "rebuffer210",
  "rebuffer211",
  "rebuffer212",
  "rebuffer213",
  "rebuffer214",
  "rebuffer215",
  "rebuffer216",
  "rebuffer217",
  "rebuffer218",
  "rebuffer219",
  "rebuffer22",
  "rebuffer220",
  "rebuffer221",
  "rebuffer222",
  "rebuffer223",
  "rebuffer224",
  "rebuffer225",
  "rebuffer226",
  "rebuffer227",
  "rebuffer228",
  "rebuffer229",
  "rebuffer23",
  "rebuffer230",
  "rebuffer231",
  "rebuffer232",
  "rebuffer233",
  "rebuffer234",
  "rebuffer235",
  "rebuffer236",
  "rebuffer237",
  "rebuffer238",
  "rebuffer239",
  "rebuffer24",
  "rebuffer240",
  "rebuffer241",
  "rebuffer242",
  "rebuffer243",
  "rebuffer244",
  "rebuffer245",
  "rebuffer246",
  "rebuffer247",
  "rebuffer248",
  "rebuffer25",
  "rebuffer250",
  "rebuffer251",
  "rebuffer252",
  "rebuffer253",
  "rebuffer254",
  "rebuffer255",
  "rebuffer256",
  "rebuffer257",
  "rebuffer258",
  "rebuffer259",
  "rebuffer26",
  "rebuffer260",
  "rebuffer261",
  "rebuffer262",
  "rebuffer263",
  "rebuffer264",
  "rebuffer265",
  "rebuffer267",
  "rebuffer268",
  "rebuffer269",
  "rebuffer27",
  "rebuffer270",
  "rebuffer271",
  "rebuffer272",
  "rebuffer273",
  "rebuffer274",
  "rebuffer275",
  "rebuffer276",
  "rebuffer277",
  "rebuffer278",
  "rebuffer279",
  "rebuffer28",
  "rebuffer280",
  "rebuffer281",
  "rebuffer282",
  "rebuffer283",
  "rebuffer284",
  "rebuffer285",
  "rebuffer286",
  "rebuffer287",
  "rebuffer288",
  "rebuffer289",
  "rebuffer29",
  "rebuffer290",
  "rebuffer292",
  "rebuffer293",
  "rebuffer294",
  "rebuffer295",
  "rebuffer296",
  "rebuffer297",
  "rebuffer298",
  "rebuffer299",
  "rebuffer3",
  "rebuffer30",
  "rebuffer300",
  "rebuffer301",
  "rebuffer302",
  "rebuffer303",
  "rebuffer304",
  "rebuffer305",
  "rebuffer307",
  "rebuffer308",
  "rebuffer309",
  "rebuffer31",
  "rebuffer310",
  "rebuffer311",
  "rebuffer312",
  "rebuffer313",
  "rebuffer315",
  "rebuffer316",
  "rebuffer317",
  "rebuffer318",
  "rebuffer319",
  "rebuffer32",
  "rebuffer321",
  "rebuffer322",
  "rebuffer323",
  "rebuffer324",
  "rebuffer325",
  "rebuffer326",
  "rebuffer327",
  "rebuffer328",
  "rebuffer329",
  "rebuffer33",
  "rebuffer330",
  "rebuffer331",
  "rebuffer332",
  "rebuffer333",
  "rebuffer334",
  "rebuffer335",
  "rebuffer336",
  "rebuffer337",
  "rebuffer338",
  "rebuffer339",
  "rebuffer34",
  "rebuffer340",
  "rebuffer341",
  "rebuffer342",
  "rebuffer343",
  "rebuffer344",
  "rebuffer345",
  "rebuffer346",
  "rebuffer347",
  "rebuffer348",
  "rebuffer349",
  "rebuffer35",
  "rebuffer350",
  "rebuffer351",
  "rebuffer352",
  "rebuffer353",
  "rebuffer354",
  "rebuffer359",
  "rebuffer36",
  "rebuffer360",
  "rebuffer361",
  "rebuffer362",
  "rebuffer363",
  "rebuffer364",
  "rebuffer365",
  "rebuffer366",
  "rebuffer367",
  "rebuffer368",
  "rebuffer369",
  "rebuffer37",
  "rebuffer370",
  "rebuffer371",
  "rebuffer372",
  "rebuffer373",
  "rebuffer374",
  "rebuffer375",
  "rebuffer376",
  "rebuffer378",
  "rebuffer38",
  "rebuffer383",
  "rebuffer385",
  "rebuffer386",
  "rebuffer387",
  "rebuffer388",
  "rebuffer389",
  "rebuffer39",
  "rebuffer4",
  "rebuffer40",
  "rebuffer400",
  "rebuffer401",
  "rebuffer41",
  "rebuffer413",
  "rebuffer414",
  "rebuffer415",
  "rebuffer416",
  "rebuffer417",
  "rebuffer418",
  "rebuffer419",
  "rebuffer42",
  "rebuffer420",
  "rebuffer421",
  "rebuffer422",
  "rebuffer423",
  "rebuffer424",
  "rebuffer425",
  "rebuffer426",
  "rebuffer427",
  "rebuffer428",
  "rebuffer429",
  "rebuffer43",
  "rebuffer430",
  "rebuffer431",
  "rebuffer432",
  "rebuffer433",
  "rebuffer434",
  "rebuffer435",
  "rebuffer436",
  "rebuffer437",
  "rebuffer438",
  "rebuffer439",
  "rebuffer44",
  "rebuffer440",
  "rebuffer441",
  "rebuffer442",
  "rebuffer443",
  "rebuffer444",
  "rebuffer445",
  "rebuffer446",
  "rebuffer447",
  "rebuffer448",
  "rebuffer449",
  "rebuffer45",
  "rebuffer450",
  "rebuffer451",
  "rebuffer452",
  "rebuffer453",
  "rebuffer454",
  "rebuffer455",
  "rebuffer456",
  "rebuffer458",
  "rebuffer459",
  "rebuffer4594",
  "rebuffer4595",
  "rebuffer4596",
  "rebuffer4597",
  "rebuffer4598",
  "rebuffer4599",
  "rebuffer46",
  "rebuffer460",
  "rebuffer461",
  "rebuffer462",
  "rebuffer463",
  "rebuffer464",
  "rebuffer465",
  "rebuffer466",
  "rebuffer467",
  "rebuffer468",
  "rebuffer469",
  "rebuffer47",
  "rebuffer470",
  "rebuffer471",
  "rebuffer472",
  "rebuffer473",
  "rebuffer474",
  "rebuffer475",
  "rebuffer476",
  "rebuffer477",
  "rebuffer478",
  "rebuffer479",
  "rebuffer48",
  "rebuffer480",
  "rebuffer481",
  "rebuffer482",
  "rebuffer483",
  "rebuffer484",
  "rebuffer485",
  "rebuffer486",
  "rebuffer487",
  "rebuffer488",
  "rebuffer49",
  "rebuffer491",
  "rebuffer492",
  "rebuffer493",
  "rebuffer494",
  "rebuffer495",
  "rebuffer496",
  "rebuffer497",
  "rebuffer498",
  "rebuffer499",
  "rebuffer5",
  "rebuffer50",
  "rebuffer500",
  "rebuffer501",
  "rebuffer502",
  "rebuffer503",
  "rebuffer504",
  "rebuffer505",
  "rebuffer506",
  "rebuffer507",
  "rebuffer508",
  "rebuffer509",
  "rebuffer51",
  "rebuffer510",
  "rebuffer511",
  "rebuffer512",
  "rebuffer513",
  "rebuffer514",
  "rebuffer515",
  "rebuffer516",
  "rebuffer517",
  "rebuffer518",
  "rebuffer519",
  "rebuffer52",
  "rebuffer520",
  "rebuffer521",
  "rebuffer522",
  "rebuffer523",
  "rebuffer524",
  "rebuffer525",
  "rebuffer526",
  "rebuffer527",
  "rebuffer528",
  "rebuffer529",
  "rebuffer53",
  "rebuffer530",
  "rebuffer531",
  "rebuffer532",
  "rebuffer533",
  "rebuffer534",
  "rebuffer535",
  "rebuffer536",
  "rebuffer537",
  "rebuffer538",
  "rebuffer539",
  "rebuffer54",
  "rebuffer540",
  "rebuffer541",
  "rebuffer543",
  "rebuffer544",
  "rebuffer545",
  "rebuffer546",
  "rebuffer547",
  "rebuffer548",
  "rebuffer549",
  "rebuffer55",
  "rebuffer550",
  "rebuffer551",
  "rebuffer552",
  "rebuffer553",
  "rebuffer5539",
  "rebuffer554",
  "rebuffer5540",
  "rebuffer5541",
  "rebuffer5542",
  "rebuffer5543",
  "rebuffer5544",
  "rebuffer5545",
  "rebuffer5546",
  "rebuffer5547",
  "rebuffer5548",
  "rebuffer5549",
  "rebuffer555",
  "rebuffer5550",
  "rebuffer5551",
  "rebuffer5552",
  "rebuffer5553",
  "rebuffer5554",
  "rebuffer5555",
  "rebuffer5556",
  "rebuffer5557",
  "rebuffer5558",
  "rebuffer5559",
  "rebuffer556",
  "rebuffer5560",
  "rebuffer5561",
  "rebuffer5562",
  "rebuffer5563",
  "rebuffer5564",
  "rebuffer5565",
  "rebuffer5566",
  "rebuffer5567",
  "rebuffer5568",
  "rebuffer5569",
  "rebuffer557",
  "rebuffer5570",
  "rebuffer5571",
  "rebuffer5572",
  "rebuffer5573",
  "rebuffer5574",
  "rebuffer5575",
  "rebuffer5576",
  "rebuffer5577",
  "rebuffer5578",
  "rebuffer5579",
  "rebuffer558",
  "rebuffer5580",
  "rebuffer5581",
  "rebuffer5582",
  "rebuffer5583",
  "rebuffer5584",
  "rebuffer5585",
  "rebuffer5586",
  "rebuffer5587",
  "rebuffer5588",
  "rebuffer5589",
  "rebuffer559",
  "rebuffer5590",
  "rebuffer5591",
  "rebuffer5592",
  "rebuffer5593",
  "rebuffer5594",
  "rebuffer5595",
  "rebuffer5596",
  "rebuffer5597",
  "rebuffer5598",
  "rebuffer5599",
  "rebuffer56",
  "rebuffer560",
  "rebuffer5600",
  "rebuffer5601",
  "rebuffer5602",
  "rebuffer5603",
  "rebuffer5604",
  "rebuffer5605",
  "rebuffer5606",
  "rebuffer5607",
  "rebuffer5608",
  "rebuffer5609",
  "rebuffer561",
  "rebuffer5610",
  "rebuffer5611",
  "rebuffer5612",
  "rebuffer5613",
  "rebuffer5614",
  "rebuffer5615",
  "rebuffer5616",
  "rebuffer5617",
  "rebuffer5618",
  "rebuffer5619",
  "rebuffer562",
  "rebuffer5620",
  "rebuffer5621",
  "rebuffer5622",
  "rebuffer5623",
  "rebuffer5624",
  "rebuffer5625",
  "rebuffer5626",
  "rebuffer5627",
  "rebuffer5628",
  "rebuffer5629",
  "rebuffer563",
  "rebuffer5630",
  "rebuffer5631",
  "rebuffer5632",
  "rebuffer5633",
  "rebuffer5634",
  "rebuffer5635",
  "rebuffer5636",
  "rebuffer5637",
  "rebuffer5638",
  "rebuffer5639",
  "rebuffer564",
  "rebuffer5640",
  "rebuffer5641",
  "rebuffer5642",
  "rebuffer5643",
  "rebuffer5644",
  "rebuffer5645",
  "rebuffer5646",
  "rebuffer5647",
  "rebuffer5648",
  "rebuffer5649",
  "rebuffer565",
  "rebuffer5650",
  "rebuffer5651",
  "rebuffer5652",
  "rebuffer5653",
  "rebuffer5654",
  "rebuffer5655",
  "rebuffer5656",
  "rebuffer5657",
  "rebuffer5658",
  "rebuffer5659",
  "rebuffer566",
  "rebuffer5660",
  "rebuffer5661",
  "rebuffer5662",
  "rebuffer5663",
  "rebuffer5664",
  "rebuffer5665",
  "rebuffer5666",
  "rebuffer5667",
  "rebuffer5668",
  "rebuffer5669",
  "rebuffer567",
  "rebuffer5670",
  "rebuffer5671",
  "rebuffer5672",
  "rebuffer5673",
  "rebuffer5674",
  "rebuffer5675",
  "rebuffer5676",
  "rebuffer5677",
  "rebuffer5678",
  "rebuffer5679",
  "rebuffer568",
  "rebuffer5680",
  "rebuffer5681",
  "rebuffer5682",
  "rebuffer5683",
  "rebuffer5684",
  "rebuffer5685",
  "rebuffer569",
  "rebuffer57",
  "rebuffer570",
  "rebuffer571",
  "rebuffer572",
  "rebuffer573",
  "rebuffer574",
  "rebuffer575",
  "rebuffer576",
  "rebuffer577",
  "rebuffer578",
  "rebuffer579",
  "rebuffer58",
  "rebuffer580",
  "rebuffer581",
  "rebuffer582",
  "rebuffer584",
  "rebuffer585",
  "rebuffer586",
  "rebuffer587",
  "rebuffer588",
  "rebuffer589",
  "rebuffer59",
  "rebuffer590",
  "rebuffer591",
  "rebuffer592",
  "rebuffer593",
  "rebuffer594",
  "rebuffer595",
  "rebuffer596",
  "rebuffer597",
  "rebuffer598",
  "rebuffer599",
  "rebuffer6",
  "rebuffer60",
  "rebuffer600",
  "rebuffer601",
  "rebuffer602",
  "rebuffer603",
  "rebuffer604",
  "rebuffer605",
  "rebuffer61",
  "rebuffer611",
  "rebuffer612",
  "rebuffer613",
  "rebuffer614",
  "rebuffer615",
  "rebuffer616",
  "rebuffer617",
  "rebuffer618",
  "rebuffer619",
  "rebuffer62",
  "rebuffer620",
  "rebuffer621",
  "rebuffer622",
  "rebuffer623",
  "rebuffer624",
  "rebuffer625",
  "rebuffer626",
  "rebuffer627",
  "rebuffer628",
  "rebuffer629",
  "rebuffer63",
  "rebuffer630",
  "rebuffer631",
  "rebuffer632",
  "rebuffer633",
  "rebuffer635",
  "rebuffer636",
  "rebuffer638",
  "rebuffer639",
  "rebuffer64",
  "rebuffer640",
  "rebuffer641",
  "rebuffer642",
  "rebuffer643",
  "rebuffer644",
  "rebuffer645",
  "rebuffer646",
  "rebuffer647",
  "rebuffer648",
  "rebuffer649",
  "rebuffer65",
  "rebuffer650",
  "rebuffer653",
  "rebuffer654",
  "rebuffer655",
  "rebuffer656",
  "rebuffer657",
  "rebuffer658",
  "rebuffer659",
  "rebuffer66",
  "rebuffer660",
  "rebuffer661",
  "rebuffer662",
  "rebuffer663",
  "rebuffer664",
  "rebuffer665",
  "rebuffer666",
  "rebuffer667",
  "rebuffer668",
  "rebuffer669",
  "rebuffer67",
  "rebuffer670",
  "rebuffer672",
  "rebuffer673",
  "rebuffer674",
  "rebuffer675",
  "rebuffer676",
  "rebuffer677",
  "rebuffer678",
  "rebuffer679",
  "rebuffer68",
  "rebuffer680",
  "rebuffer681",
  "rebuffer682",
  "rebuffer683",
  "rebuffer684",
  "rebuffer685",
  "rebuffer686",
  "rebuffer687",
  "rebuffer688",
  "rebuffer689",
  "rebuffer69",
  "rebuffer690",
  "rebuffer691",
  "rebuffer692",
  "rebuffer693",
  "rebuffer694",
  "rebuffer695",
  "rebuffer696",
  "rebuffer697",
  "rebuffer698",
  "rebuffer699",
  "rebuffer7",
  "rebuffer70",
  "rebuffer700",
  "rebuffer701",
  "rebuffer702",
  "rebuffer703",
  "rebuffer705",
  "rebuffer706",
  "rebuffer707",
  "rebuffer708",
  "rebuffer709",
  "rebuffer71",
  "rebuffer710",
  "rebuffer711",
  "rebuffer712",
  "rebuffer713",
  "rebuffer714",
  "rebuffer715",
  "rebuffer716",
  "rebuffer717",
  "rebuffer718",
  "rebuffer719",
  "rebuffer72",
  "rebuffer720",
  "rebuffer721",
  "rebuffer722",
  "rebuffer723",
  "rebuffer724",
  "rebuffer725",
  "rebuffer726",
  "rebuffer727",
  "rebuffer728",
  "rebuffer729",
  "rebuffer73",
  "rebuffer739",
  "rebuffer74",
  "rebuffer745",
  "rebuffer746",
  "rebuffer747",
  "rebuffer748",
  "rebuffer749",
  "rebuffer75",
  "rebuffer750",
  "rebuffer751",
  "rebuffer752",
  "rebuffer753",
  "rebuffer754",
  "rebuffer755",
  "rebuffer756",
  "rebuffer757",
  "rebuffer758",
  "rebuffer759",
  "rebuffer76",
  "rebuffer760",
  "rebuffer761",
  "rebuffer762",
  "rebuffer763",
  "rebuffer764",
  "rebuffer765",
  "rebuffer766",
  "rebuffer767",
  "rebuffer768",
  "rebuffer769",
  "rebuffer77",
  "rebuffer770",
  "rebuffer771",
  "rebuffer772",
  "rebuffer773",
  "rebuffer774",
  "rebuffer775",
  "rebuffer776",
  "rebuffer777",
  "rebuffer778",
  "rebuffer779",
  "rebuffer78",
  "rebuffer781",
  "rebuffer782",
  "rebuffer783",
  "rebuffer784",
  "rebuffer785",
  "rebuffer786",
  "rebuffer787",
  "rebuffer788",
  "rebuffer789",
  "rebuffer79",
  "rebuffer790",
  "rebuffer791",
  "rebuffer792",
  "rebuffer793",
  "rebuffer794",
  "rebuffer795",
  "rebuffer796",
  "rebuffer797",
  "rebuffer798",
  "rebuffer799",
  "rebuffer8",
  "rebuffer80",
  "rebuffer800",
  "rebuffer801",
  "rebuffer802",
  "rebuffer803",
  "rebuffer804",
  "rebuffer805",
  "rebuffer806",
  "rebuffer807",
  "rebuffer808",
  "rebuffer809",
  "rebuffer81",
  "rebuffer810",
  "rebuffer811",
  "rebuffer812",
  "rebuffer813",
  "rebuffer814",
  "rebuffer815",
  "rebuffer816",
  "rebuffer817",
  "rebuffer818",
  "rebuffer819",
  "rebuffer82",
  "rebuffer825",
  "rebuffer83",
  "rebuffer835",
  "rebuffer837",
  "rebuffer838",
  "rebuffer839",
  "rebuffer84",
  "rebuffer840",
  "rebuffer841",
  "rebuffer842",
  "rebuffer843",
  "rebuffer844",
  "rebuffer845",
  "rebuffer846",
  "rebuffer847",
  "rebuffer848",
  "rebuffer849",
  "rebuffer85",
  "rebuffer850",
  "rebuffer851",
  "rebuffer852",
  "rebuffer853",
  "rebuffer855",
  "rebuffer856",
  "rebuffer857",
  "rebuffer858",
  "rebuffer859",
  "rebuffer86",
  "rebuffer860",
  "rebuffer861",
  "rebuffer862",
  "rebuffer863",
  "rebuffer864",
  "rebuffer865",
  "rebuffer866",
  "rebuffer867",
  "rebuffer868",
  "rebuffer869",
  "rebuffer87",
  "rebuffer870",
  "rebuffer871",
  "rebuffer872",
  "rebuffer873",
  "rebuffer874",
  "rebuffer875",
  "rebuffer876",
  "rebuffer877",
  "rebuffer878",
  "rebuffer879",
  "rebuffer88",
  "rebuffer880",
  "rebuffer881",
  "rebuffer882",
  "rebuffer883",
  "rebuffer884",
  "rebuffer885",
  "rebuffer886",
  "rebuffer887",
  "rebuffer888",
  "rebuffer889",
  "rebuffer89",
  "rebuffer890",
  "rebuffer891",
  "rebuffer892",
  "rebuffer893",
  "rebuffer894",
  "rebuffer895",
  "rebuffer896",
  "rebuffer897",
  "rebuffer898",
  "rebuffer899",
  "rebuffer9",
  "rebuffer90",
  "rebuffer900",
  "rebuffer901",
  "rebuffer902",
  "rebuffer903",
  "rebuffer904",
  "rebuffer905",
  "rebuffer906",
  "rebuffer907",
  "rebuffer908",
  "rebuffer909",
  "rebuffer91",
  "rebuffer910",
  "rebuffer911",
  "rebuffer912",
  "rebuffer913",
  "rebuffer914",
  "rebuffer915",
  "rebuffer916",
  "rebuffer917",
  "rebuffer918",
  "rebuffer919",
  "rebuffer92",
  "rebuffer920",
  "rebuffer921",
  "rebuffer922",
  "rebuffer923",
  "rebuffer924",
  "rebuffer925",
  "rebuffer927",
  "rebuffer928",
  "rebuffer929",
  "rebuffer93",
  "rebuffer930",
  "rebuffer931",
  "rebuffer932",
  "rebuffer933",
  "rebuffer934",
  "rebuffer935",
  "rebuffer936",
  "rebuffer937",
  "rebuffer938",
  "rebuffer939",
  "rebuffer94",
  "rebuffer940",
  "rebuffer942",
  "rebuffer943",
  "rebuffer944",
  "rebuffer945",
  "rebuffer946",
  "rebuffer947",
  "rebuffer949",
  "rebuffer95",
  "rebuffer951",
  "rebuffer952",
  "rebuffer953",
  "rebuffer954",
  "rebuffer955",
  "rebuffer96",
  "rebuffer97",
  "rebuffer98",
  "rebuffer99",
  "u_switch_dn.u_or",
  "u_switch_up.u_or",
]
reason = "the scan enable ECO removes the buffers of the old scan_en tree; its own buffers (prefix eco2_) and the fillers that it moved stand on no start cell and in no clock tree. The clock-switch ORs of both directions keep their cell, place and nets and only swap their two input pins, which put the word clock on the faster pin (eco/clock_switch.tcl)"
