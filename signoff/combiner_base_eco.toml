# Maupiti-SC top level: release 1.2 base-layer ECO, with the output
# register's own reset branch, local tie cells and spare cells
include = "signoff/combiner.limits.toml"
design = "eco/design.json"

# cfg_clk is clk divided by two outside the block, with rising edges aligned,
# and the constraints time the two clocks together
related_clocks = [["core_clk", "cfg_clk"]]

# The patched RTL, synthesized anew, is the reference of equivalence
[files]
synth = "build/phase_reset/synth.v"
def = "build/combiner_base_eco/final.def"
gds = "build/combiner_base_eco/combiner.gds"

# Every corner is extracted with the kit update's rules of its RC corner
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/kit/rcx.max.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/kit/rcx.nom.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/kit/rcx.min.rules"

[[mode]]
name = "func"
sdc = ["constraints/combiner/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/combiner/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "channel"
lef = "build/channel_eco/channel.lef"
gds = "build/channel_eco/channel.gds"
lib = { slow = "build/channel_eco/channel_slow.lib", typical = "build/channel_eco/channel_typ.lib", fast = "build/channel_eco/channel_fast.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain passes from the core_clk flops to the cfg_clk flops"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop and stitches the chains through the partitions, and the ECO keeps them"

# The ECO starts from release 1.1's top and may change every layer, but
# keeps every cell of it in place
[frozen]
start = "build/combiner_metal_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO removes the tie cells and buffers of the buffered tie-high and tie-low nets, which local tie cells replace, and the three tie-high buffers that release 1.1 moved onto the core reset tree, whose flops now hang on their own branch; make base-eco lists them in removed_cells.txt and stops on any other cell that is removed, moved or resized"
# begin removed cells, written by scripts/frozen_except.py from the ECO's removed_cells.txt
except = [
    "_26908_",
    "_26909_",
    "fanout6830",
    "fanout6832",
    "fanout6835",
    "fanout8210",
    "fanout8211",
    "fanout8217",
    "fanout8221",
    "max_cap6828",
    "max_cap6829",
    "max_cap6831",
    "max_cap6833",
    "max_cap6834",
    "max_cap8209",
    "max_cap8212",
    "max_cap8213",
    "max_cap8214",
    "max_cap8215",
    "max_cap8216",
    "max_cap8218",
    "max_cap8219",
    "max_cap8220",
    "max_cap8222",
    "max_cap8300",
    "rebuffer1006",
    "rebuffer1008",
    "rebuffer1009",
    "rebuffer1010",
    "rebuffer1011",
    "rebuffer1012",
    "rebuffer1014",
    "rebuffer1015",
    "rebuffer1016",
    "rebuffer1017",
    "rebuffer1019",
    "rebuffer1024",
    "rebuffer1041",
    "rebuffer1051",
    "rebuffer1052",
    "rebuffer1053",
    "rebuffer1055",
    "rebuffer1056",
    "rebuffer1057",
    "rebuffer1059",
    "rebuffer1060",
    "rebuffer1061",
    "rebuffer1062",
    "rebuffer1063",
    "rebuffer1064",
    "rebuffer1065",
    "rebuffer1066",
    "rebuffer1067",
    "rebuffer1068",
    "rebuffer1071",
    "rebuffer1072",
    "rebuffer1073",
    "rebuffer1074",
    "rebuffer1077",
    "rebuffer1078",
    "rebuffer1079",
    "rebuffer1080",
    "rebuffer1081",
    "rebuffer1083",
    "rebuffer1086",
    "rebuffer1087",
    "rebuffer1088",
    "rebuffer1089",
    "rebuffer1090",
    "rebuffer1091",
    "rebuffer1092",
    "rebuffer1093",
    "rebuffer1094",
    "rebuffer1095",
    "rebuffer1112",
    "rebuffer1113",
    "rebuffer1114",
    "rebuffer1115",
    "rebuffer1116",
    "rebuffer1117",
    "rebuffer1118",
    "rebuffer1119",
    "rebuffer1120",
    "rebuffer1121",
    "rebuffer1123",
    "rebuffer1124",
    "rebuffer1125",
    "rebuffer1126",
    "rebuffer1127",
    "rebuffer1128",
    "rebuffer1129",
    "rebuffer1130",
    "rebuffer1131",
    "rebuffer1132",
    "rebuffer1133",
    "rebuffer1138",
    "rebuffer1139",
    "rebuffer1140",
    "rebuffer1141",
    "rebuffer1142",
    "rebuffer1143",
    "rebuffer1144",
    "rebuffer1145",
    "rebuffer1146",
    "rebuffer1147",
    "rebuffer1148",
    "rebuffer1149",
    "rebuffer1153",
    "rebuffer1155",
    "rebuffer1160",
    "rebuffer1162",
    "rebuffer1173",
    "rebuffer1174",
    "rebuffer1175",
    "rebuffer1178",
    "rebuffer1179",
    "rebuffer1180",
    "rebuffer1181",
    "rebuffer1182",
    "rebuffer1183",
    "rebuffer1185",
    "rebuffer1186",
    "rebuffer1187",
    "rebuffer1196",
    "rebuffer1197",
    "rebuffer1202",
    "rebuffer1203",
    "rebuffer1204",
    "rebuffer1205",
    "rebuffer1206",
    "rebuffer1207",
    "rebuffer1208",
    "rebuffer1209",
    "rebuffer1210",
    "rebuffer1214",
    "rebuffer1216",
    "rebuffer1219",
    "rebuffer1220",
    "rebuffer1221",
    "rebuffer1222",
    "rebuffer1223",
    "rebuffer1224",
    "rebuffer1225",
    "rebuffer1226",
    "rebuffer1227",
    "rebuffer1228",
    "rebuffer1229",
    "rebuffer1230",
    "rebuffer1231",
    "rebuffer1232",
    "rebuffer1233",
    "rebuffer1234",
    "rebuffer1235",
    "rebuffer1236",
    "rebuffer1237",
    "rebuffer1238",
    "rebuffer1239",
    "rebuffer1240",
    "rebuffer1241",
    "rebuffer1242",
    "rebuffer1243",
    "rebuffer1244",
    "rebuffer1245",
    "rebuffer1246",
    "rebuffer1247",
    "rebuffer1248",
    "rebuffer1249",
    "rebuffer1250",
    "rebuffer1251",
    "rebuffer1252",
    "rebuffer1253",
    "rebuffer1254",
    "rebuffer1255",
    "rebuffer1256",
    "rebuffer1257",
    "rebuffer1258",
    "rebuffer1259",
    "rebuffer1260",
    "rebuffer1261",
    "rebuffer1262",
    "rebuffer1263",
    "rebuffer1264",
    "rebuffer1265",
    "rebuffer1266",
    "rebuffer1267",
    "rebuffer1268",
    "rebuffer1269",
    "rebuffer1270",
    "rebuffer1271",
    "rebuffer1272",
    "rebuffer1273",
    "rebuffer1274",
    "rebuffer1275",
    "rebuffer1276",
    "rebuffer1277",
    "rebuffer1278",
    "rebuffer1279",
    "rebuffer1280",
    "rebuffer1281",
    "rebuffer1282",
    "rebuffer1283",
    "rebuffer1285",
    "rebuffer1286",
    "rebuffer1287",
    "rebuffer1288",
    "rebuffer1289",
    "rebuffer1290",
    "rebuffer1291",
    "rebuffer1292",
    "rebuffer1293",
    "rebuffer1294",
    "rebuffer1295",
    "rebuffer1296",
    "rebuffer1297",
    "rebuffer1298",
    "rebuffer1299",
    "rebuffer1300",
    "rebuffer1301",
    "rebuffer1302",
    "rebuffer1303",
    "rebuffer1304",
    "rebuffer1305",
    "rebuffer1306",
    "rebuffer1307",
    "rebuffer1308",
    "rebuffer1309",
    "rebuffer1310",
    "rebuffer1311",
    "rebuffer1312",
    "rebuffer1313",
    "rebuffer1314",
    "rebuffer1315",
    "rebuffer1316",
    "rebuffer1317",
    "rebuffer1318",
    "rebuffer1319",
    "rebuffer1320",
    "rebuffer1321",
    "rebuffer1322",
    "rebuffer1323",
    "rebuffer1324",
    "rebuffer1325",
    "rebuffer1326",
    "rebuffer1328",
    "rebuffer1329",
    "rebuffer1330",
    "rebuffer1331",
    "rebuffer1332",
    "rebuffer1333",
    "rebuffer1334",
    "rebuffer1335",
    "rebuffer1336",
    "rebuffer1337",
    "rebuffer1338",
    "rebuffer1339",
    "rebuffer1340",
    "rebuffer1341",
    "rebuffer3696",
    "rebuffer3700",
    "rebuffer3701",
    "rebuffer3702",
    "rebuffer3704",
    "rebuffer3706",
    "rebuffer3708",
    "rebuffer3711",
    "rebuffer3713",
    "rebuffer414",
    "rebuffer564",
    "rebuffer565",
    "rebuffer566",
    "rebuffer567",
    "rebuffer568",
    "rebuffer569",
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
    "rebuffer580",
    "rebuffer581",
    "rebuffer582",
    "rebuffer583",
    "rebuffer584",
    "rebuffer585",
    "rebuffer586",
    "rebuffer587",
    "rebuffer588",
    "rebuffer589",
    "rebuffer590",
    "rebuffer591",
    "rebuffer592",
    "rebuffer593",
    "rebuffer594",
    "rebuffer595",
    "rebuffer597",
    "rebuffer598",
    "rebuffer599",
    "rebuffer600",
    "rebuffer601",
    "rebuffer602",
    "rebuffer603",
    "rebuffer604",
    "rebuffer605",
    "rebuffer606",
    "rebuffer607",
    "rebuffer608",
    "rebuffer609",
    "rebuffer610",
    "rebuffer611",
    "rebuffer612",
    "rebuffer613",
    "rebuffer614",
    "rebuffer615",
    "rebuffer616",
    "rebuffer617",
    "rebuffer618",
    "rebuffer619",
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
    "rebuffer630",
    "rebuffer631",
    "rebuffer632",
    "rebuffer634",
    "rebuffer635",
    "rebuffer636",
    "rebuffer637",
    "rebuffer638",
    "rebuffer639",
    "rebuffer640",
    "rebuffer642",
    "rebuffer643",
    "rebuffer644",
    "rebuffer645",
    "rebuffer646",
    "rebuffer648",
    "rebuffer649",
    "rebuffer650",
    "rebuffer651",
    "rebuffer652",
    "rebuffer653",
    "rebuffer654",
    "rebuffer655",
    "rebuffer656",
    "rebuffer657",
    "rebuffer658",
    "rebuffer659",
    "rebuffer660",
    "rebuffer661",
    "rebuffer662",
    "rebuffer663",
    "rebuffer664",
    "rebuffer665",
    "rebuffer666",
    "rebuffer667",
    "rebuffer669",
    "rebuffer688",
    "rebuffer689",
    "rebuffer690",
    "rebuffer691",
    "rebuffer692",
    "rebuffer693",
    "rebuffer694",
    "rebuffer695",
    "rebuffer696",
    "rebuffer749",
    "rebuffer750",
    "rebuffer751",
    "rebuffer752",
    "rebuffer754",
    "rebuffer755",
    "rebuffer756",
    "rebuffer757",
    "rebuffer764",
    "rebuffer765",
    "rebuffer766",
    "rebuffer767",
    "rebuffer775",
    "rebuffer779",
    "rebuffer781",
    "rebuffer782",
    "rebuffer783",
    "rebuffer784",
    "rebuffer785",
    "rebuffer786",
    "rebuffer787",
    "rebuffer788",
    "rebuffer789",
    "rebuffer794",
    "rebuffer795",
    "rebuffer796",
    "rebuffer797",
    "rebuffer798",
    "rebuffer801",
    "rebuffer802",
    "rebuffer804",
    "rebuffer806",
    "rebuffer813",
    "rebuffer814",
    "rebuffer815",
    "rebuffer817",
    "rebuffer818",
    "rebuffer845",
    "rebuffer849",
    "rebuffer850",
    "rebuffer851",
    "rebuffer852",
    "rebuffer853",
    "rebuffer854",
    "rebuffer855",
    "rebuffer856",
    "rebuffer858",
    "rebuffer859",
    "rebuffer860",
    "rebuffer861",
    "rebuffer862",
    "rebuffer863",
    "rebuffer864",
    "rebuffer865",
    "rebuffer868",
    "rebuffer869",
    "rebuffer870",
    "rebuffer886",
    "rebuffer887",
    "rebuffer888",
    "rebuffer889",
    "rebuffer890",
    "rebuffer893",
    "rebuffer894",
    "rebuffer899",
    "rebuffer902",
    "rebuffer903",
    "rebuffer904",
    "rebuffer905",
    "rebuffer907",
    "rebuffer908",
    "rebuffer919",
    "rebuffer920",
    "rebuffer923",
    "rebuffer926",
    "rebuffer938",
    "rebuffer939",
    "rebuffer940",
    "rebuffer941",
    "rebuffer942",
    "rebuffer943",
    "rebuffer944",
    "rebuffer945",
    "rebuffer946",
    "rebuffer947",
    "rebuffer948",
    "rebuffer949",
    "rebuffer950",
    "rebuffer951",
    "rebuffer952",
    "rebuffer953",
    "rebuffer954",
    "rebuffer955",
    "rebuffer957",
    "rebuffer958",
    "rebuffer962",
    "rebuffer964",
    "rebuffer967",
    "rebuffer974",
    "rebuffer975",
    "rebuffer976",
    "rebuffer977",
    "rebuffer978",
    "rebuffer979",
    "rebuffer980",
    "rebuffer981",
    "rebuffer982",
    "rebuffer983",
    "rebuffer984",
    "rebuffer985",
    "rebuffer986",
    "rebuffer987",
    "rebuffer988",
    "rebuffer989",
    "rebuffer990",
    "rebuffer991",
    "rebuffer992",
    "wire8303",
    "wire8304",
]
# end removed cells

# Ports that the specification's budgets leave out

# scan chains: the tester's pins reach the top through the pad ring
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.0]
load_ff = 10

# clocks, resets and test controls
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "cfg_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "cfg_rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"

# the specification's budgets hold in scan shift too
[[timing.port]]
name = "adc*"
modes = ["shift"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "phase_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 50

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Outputs and inputs that the register map leaves constant or unread
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every response of the slave is OKAY, as the register map specifies"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the registers are word-aligned and hold all their fields in byte lane 0, so address bits 1 and 0, data bits 31 to 8 and strobes 3 to 1 are ignored by the register map"

# Reset inputs, asserted asynchronously and released through their own
# two-flop synchronizers; test mode bypasses the synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is released through u_core_reset, a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "the configuration reset is released through u_config_reset, a two-flop synchronizer on cfg_clk"
