include = "signoff/vpc_slice_100mhz.limits.toml"
name = "vpc_slice_100mhz_eco"
design = "designs/vpc_slice_100mhz_eco.json"

[files]
synth = "build/vpc_slice_100mhz_eco/synth/netlist.v"
def = "build/vpc_slice_100mhz_eco/final/final.def"
gds = "build/vpc_slice_100mhz_eco/final/final.gds"

# the run-time LEFs add an antenna gate area to each input pin, which the kit's views leave out
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/vpc_slice_100mhz/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/vpc_slice_100mhz/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# the supply is fed at both ends of every met5 strap, on the west and east edges, as in the base revision, whose
# grid the ECO leaves as it is
[power]
sources.VDD = [
  ["met5", 0.80, 24.48], ["met5", 3228.86, 24.48],
  ["met5", 0.80, 51.68], ["met5", 3228.86, 51.68],
  ["met5", 0.80, 78.88], ["met5", 3228.86, 78.88],
  ["met5", 0.80, 106.08], ["met5", 3228.86, 106.08],
  ["met5", 0.80, 133.28], ["met5", 3228.86, 133.28],
  ["met5", 0.80, 160.48], ["met5", 3228.86, 160.48],
  ["met5", 0.80, 187.68], ["met5", 3228.86, 187.68],
  ["met5", 0.80, 214.88], ["met5", 3228.86, 214.88],
  ["met5", 0.80, 242.08], ["met5", 3228.86, 242.08],
  ["met5", 0.80, 269.28], ["met5", 3228.86, 269.28],
  ["met5", 0.80, 296.48], ["met5", 3228.86, 296.48],
  ["met5", 0.80, 323.68], ["met5", 3228.86, 323.68],
  ["met5", 0.80, 350.88], ["met5", 3228.86, 350.88],
  ["met5", 0.80, 378.08], ["met5", 3228.86, 378.08],
  ["met5", 0.80, 405.28], ["met5", 3228.86, 405.28],
  ["met5", 0.80, 432.48], ["met5", 3228.86, 432.48],
  ["met5", 0.80, 459.68], ["met5", 3228.86, 459.68],
  ["met5", 0.80, 486.88], ["met5", 3228.86, 486.88],
  ["met5", 0.80, 514.08], ["met5", 3228.86, 514.08],
  ["met5", 0.80, 541.28], ["met5", 3228.86, 541.28],
  ["met5", 0.80, 568.48], ["met5", 3228.86, 568.48],
  ["met5", 0.80, 595.68], ["met5", 3228.86, 595.68],
  ["met5", 0.80, 622.88], ["met5", 3228.86, 622.88],
  ["met5", 0.80, 650.08], ["met5", 3228.86, 650.08],
  ["met5", 0.80, 677.28], ["met5", 3228.86, 677.28],
  ["met5", 0.80, 704.48], ["met5", 3228.86, 704.48],
  ["met5", 0.80, 731.68], ["met5", 3228.86, 731.68],
  ["met5", 0.80, 758.88], ["met5", 3228.86, 758.88],
  ["met5", 0.80, 786.08], ["met5", 3228.86, 786.08],
  ["met5", 0.80, 813.28], ["met5", 3228.86, 813.28],
  ["met5", 0.80, 840.48], ["met5", 3228.86, 840.48],
  ["met5", 0.80, 867.68], ["met5", 3228.86, 867.68],
  ["met5", 0.80, 894.88], ["met5", 3228.86, 894.88],
  ["met5", 0.80, 922.08], ["met5", 3228.86, 922.08],
  ["met5", 0.80, 949.28], ["met5", 3228.86, 949.28],
  ["met5", 0.80, 976.48], ["met5", 3228.86, 976.48],
  ["met5", 0.80, 1003.68], ["met5", 3228.86, 1003.68],
  ["met5", 0.80, 1030.88], ["met5", 3228.86, 1030.88],
  ["met5", 0.80, 1058.08], ["met5", 3228.86, 1058.08],
  ["met5", 0.80, 1085.28], ["met5", 3228.86, 1085.28],
  ["met5", 0.80, 1112.48], ["met5", 3228.86, 1112.48],
  ["met5", 0.80, 1139.68], ["met5", 3228.86, 1139.68],
  ["met5", 0.80, 1166.88], ["met5", 3228.86, 1166.88],
  ["met5", 0.80, 1194.08], ["met5", 3228.86, 1194.08],
  ["met5", 0.80, 1221.28], ["met5", 3228.86, 1221.28],
  ["met5", 0.80, 1248.48], ["met5", 3228.86, 1248.48],
  ["met5", 0.80, 1275.68], ["met5", 3228.86, 1275.68],
  ["met5", 0.80, 1302.88], ["met5", 3228.86, 1302.88],
  ["met5", 0.80, 1330.08], ["met5", 3228.86, 1330.08],
  ["met5", 0.80, 1357.28], ["met5", 3228.86, 1357.28],
  ["met5", 0.80, 1384.48], ["met5", 3228.86, 1384.48],
  ["met5", 0.80, 1411.68], ["met5", 3228.86, 1411.68],
  ["met5", 0.80, 1438.88], ["met5", 3228.86, 1438.88],
  ["met5", 0.80, 1466.08], ["met5", 3228.86, 1466.08],
  ["met5", 0.80, 1493.28], ["met5", 3228.86, 1493.28],
  ["met5", 0.80, 1520.48], ["met5", 3228.86, 1520.48],
  ["met5", 0.80, 1547.68], ["met5", 3228.86, 1547.68],
  ["met5", 0.80, 1574.88], ["met5", 3228.86, 1574.88],
  ["met5", 0.80, 1602.08], ["met5", 3228.86, 1602.08],
]
sources.VSS = [
  ["met5", 0.80, 38.08], ["met5", 3228.86, 38.08],
  ["met5", 0.80, 65.28], ["met5", 3228.86, 65.28],
  ["met5", 0.80, 92.48], ["met5", 3228.86, 92.48],
  ["met5", 0.80, 119.68], ["met5", 3228.86, 119.68],
  ["met5", 0.80, 146.88], ["met5", 3228.86, 146.88],
  ["met5", 0.80, 174.08], ["met5", 3228.86, 174.08],
  ["met5", 0.80, 201.28], ["met5", 3228.86, 201.28],
  ["met5", 0.80, 228.48], ["met5", 3228.86, 228.48],
  ["met5", 0.80, 255.68], ["met5", 3228.86, 255.68],
  ["met5", 0.80, 282.88], ["met5", 3228.86, 282.88],
  ["met5", 0.80, 310.08], ["met5", 3228.86, 310.08],
  ["met5", 0.80, 337.28], ["met5", 3228.86, 337.28],
  ["met5", 0.80, 364.48], ["met5", 3228.86, 364.48],
  ["met5", 0.80, 391.68], ["met5", 3228.86, 391.68],
  ["met5", 0.80, 418.88], ["met5", 3228.86, 418.88],
  ["met5", 0.80, 446.08], ["met5", 3228.86, 446.08],
  ["met5", 0.80, 473.28], ["met5", 3228.86, 473.28],
  ["met5", 0.80, 500.48], ["met5", 3228.86, 500.48],
  ["met5", 0.80, 527.68], ["met5", 3228.86, 527.68],
  ["met5", 0.80, 554.88], ["met5", 3228.86, 554.88],
  ["met5", 0.80, 582.08], ["met5", 3228.86, 582.08],
  ["met5", 0.80, 609.28], ["met5", 3228.86, 609.28],
  ["met5", 0.80, 636.48], ["met5", 3228.86, 636.48],
  ["met5", 0.80, 663.68], ["met5", 3228.86, 663.68],
  ["met5", 0.80, 690.88], ["met5", 3228.86, 690.88],
  ["met5", 0.80, 718.08], ["met5", 3228.86, 718.08],
  ["met5", 0.80, 745.28], ["met5", 3228.86, 745.28],
  ["met5", 0.80, 772.48], ["met5", 3228.86, 772.48],
  ["met5", 0.80, 799.68], ["met5", 3228.86, 799.68],
  ["met5", 0.80, 826.88], ["met5", 3228.86, 826.88],
  ["met5", 0.80, 854.08], ["met5", 3228.86, 854.08],
  ["met5", 0.80, 881.28], ["met5", 3228.86, 881.28],
  ["met5", 0.80, 908.48], ["met5", 3228.86, 908.48],
  ["met5", 0.80, 935.68], ["met5", 3228.86, 935.68],
  ["met5", 0.80, 962.88], ["met5", 3228.86, 962.88],
  ["met5", 0.80, 990.08], ["met5", 3228.86, 990.08],
  ["met5", 0.80, 1017.28], ["met5", 3228.86, 1017.28],
  ["met5", 0.80, 1044.48], ["met5", 3228.86, 1044.48],
  ["met5", 0.80, 1071.68], ["met5", 3228.86, 1071.68],
  ["met5", 0.80, 1098.88], ["met5", 3228.86, 1098.88],
  ["met5", 0.80, 1126.08], ["met5", 3228.86, 1126.08],
  ["met5", 0.80, 1153.28], ["met5", 3228.86, 1153.28],
  ["met5", 0.80, 1180.48], ["met5", 3228.86, 1180.48],
  ["met5", 0.80, 1207.68], ["met5", 3228.86, 1207.68],
  ["met5", 0.80, 1234.88], ["met5", 3228.86, 1234.88],
  ["met5", 0.80, 1262.08], ["met5", 3228.86, 1262.08],
  ["met5", 0.80, 1289.28], ["met5", 3228.86, 1289.28],
  ["met5", 0.80, 1316.48], ["met5", 3228.86, 1316.48],
  ["met5", 0.80, 1343.68], ["met5", 3228.86, 1343.68],
  ["met5", 0.80, 1370.88], ["met5", 3228.86, 1370.88],
  ["met5", 0.80, 1398.08], ["met5", 3228.86, 1398.08],
  ["met5", 0.80, 1425.28], ["met5", 3228.86, 1425.28],
  ["met5", 0.80, 1452.48], ["met5", 3228.86, 1452.48],
  ["met5", 0.80, 1479.68], ["met5", 3228.86, 1479.68],
  ["met5", 0.80, 1506.88], ["met5", 3228.86, 1506.88],
  ["met5", 0.80, 1534.08], ["met5", 3228.86, 1534.08],
  ["met5", 0.80, 1561.28], ["met5", 3228.86, 1561.28],
  ["met5", 0.80, 1588.48], ["met5", 3228.86, 1588.48],
  ["met5", 0.80, 1615.68], ["met5", 3228.86, 1615.68],
]

[[mode]]
name = "func"
sdc = ["constraints/func_100mhz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_100mhz.sdc"]

# header bits 114 to 96 are reserved: the interface ignores them on ingress and sends them as zero on egress
[[allow]]
what = "constant_output"
names = ["out_data[96]", "out_data[97]", "out_data[98]", "out_data[99]", "out_data[100]", "out_data[101]", "out_data[102]", "out_data[103]", "out_data[104]", "out_data[105]", "out_data[106]", "out_data[107]", "out_data[108]", "out_data[109]", "out_data[110]", "out_data[111]", "out_data[112]", "out_data[113]", "out_data[114]"]
reason = "reserved egress header bits, zero by the interface description"

[[allow]]
what = "unread_input"
names = ["in_data[96]", "in_data[97]", "in_data[98]", "in_data[99]", "in_data[100]", "in_data[101]", "in_data[102]", "in_data[103]", "in_data[104]", "in_data[105]", "in_data[106]", "in_data[107]", "in_data[108]", "in_data[109]", "in_data[110]", "in_data[111]", "in_data[112]", "in_data[113]", "in_data[114]"]
reason = "reserved ingress header bits, ignored by the interface description"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"

# scan ports are static in the functional mode; they take the link budgets so that sign-off finds a bound on them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.macro_pin]]
name = [
  "g_bank[0].u_bank.u_sram.u_macro/addr0",
  "g_bank[0].u_bank.u_sram.u_macro/addr1",
  "g_bank[0].u_bank.u_sram.u_macro/wmask0",
  "g_bank[1].u_bank.u_sram.u_macro/addr0",
  "g_bank[1].u_bank.u_sram.u_macro/addr1",
  "g_bank[1].u_bank.u_sram.u_macro/wmask0",
  "g_bank[2].u_bank.u_sram.u_macro/addr0",
  "g_bank[2].u_bank.u_sram.u_macro/addr1",
  "g_bank[2].u_bank.u_sram.u_macro/wmask0",
  "g_bank[3].u_bank.u_sram.u_macro/addr0",
  "g_bank[3].u_bank.u_sram.u_macro/addr1",
  "g_bank[3].u_bank.u_sram.u_macro/wmask0",
  "g_bank[4].u_bank.u_sram.u_macro/addr0",
  "g_bank[4].u_bank.u_sram.u_macro/addr1",
  "g_bank[4].u_bank.u_sram.u_macro/wmask0",
  "g_bank[5].u_bank.u_sram.u_macro/addr0",
  "g_bank[5].u_bank.u_sram.u_macro/addr1",
  "g_bank[5].u_bank.u_sram.u_macro/wmask0",
  "g_bank[6].u_bank.u_sram.u_macro/addr0",
  "g_bank[6].u_bank.u_sram.u_macro/addr1",
  "g_bank[6].u_bank.u_sram.u_macro/wmask0",
  "g_bank[7].u_bank.u_sram.u_macro/addr0",
  "g_bank[7].u_bank.u_sram.u_macro/addr1",
  "g_bank[7].u_bank.u_sram.u_macro/wmask0",
  "u_corner_turn.u_sram.u_macro/addr0",
  "u_corner_turn.u_sram.u_macro/addr1",
  "u_corner_turn.u_sram.u_macro/wmask0",
]
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, which no sky130hd cell meets at the slow corner; the setup tables are flat in slew, so these pins are held to the SDC limit"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n"]
to = ["u_core_reset.meta", "u_core_reset.sync", "u_link_reset.meta", "u_link_reset.sync"]
modes = ["func"]
reason = "raw resets, joined and synchronized into each domain by reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_gray", "u_ingress_fifo.read_gray", "u_egress_buffer.write_gray", "u_egress_buffer.read_gray"]
reason = "Gray-coded FIFO pointers, each bit into a two-stage sync_bits of the other domain"

[[crossing]]
scheme = "reset"
from = ["u_ingress_fifo.core_alive"]
reason = "the core-alive flag rises once after the core domain leaves reset and reaches the link side through a two-stage sync_bits"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.g_entry[*].word"]
to = ["u_ingress_parser.header", "u_ingress_parser.payload"]
reason = "ingress FIFO words, read only behind the synchronized write pointer, which moves after the word is written"

[[crossing]]
scheme = "qualified"
from = ["u_egress_buffer.g_entry[*].word"]
to = ["u_egress_buffer.output_word"]
reason = "egress FIFO words, loaded into the output register only behind the synchronized write pointer"

# the ECO is made by script on the base's routed database
[frozen]
start = "build/vpc_slice_100mhz/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# generated by scripts/eco_except.py from the ECO's list of new flops and swept cells (reports/eco_except.txt)
except = [
  "u_issue_sequencer.tail_dir$_DFF_P_", "u_issue_sequencer.head_dir$_DFF_P_", "_19240_", "_19241_", "_19246_",
  "_19247_", "_19252_", "_19253_", "_19254_", "_19255_", "_19256_", "_19257_", "_19258_", "_19259_", "_19260_",
  "_19261_", "_19262_", "_19272_", "_19273_", "_19274_", "_19275_", "_25039_", "_25040_", "_25041_", "_25044_",
  "_25045_", "_25046_", "_25047_", "_25048_", "_25049_", "_25050_", "_25051_", "_25052_", "_25053_", "_25054_",
  "_25055_", "_25056_", "_25057_", "_25058_", "_25059_", "_25060_", "_25061_", "_25062_", "_25063_", "_25064_",
  "_25065_", "_25066_", "_25067_", "_25068_", "_25069_", "_25070_", "_25071_", "_25072_", "_25073_", "_25075_",
  "_25076_", "_25078_", "_25079_", "_25080_", "_25081_", "_25082_", "_25083_", "_25084_", "_25085_", "_25086_",
  "_25087_", "_36672_", "_36673_", "_36674_", "_36717_", "_37028_", "_37029_", "load_slew13409", "rebuffer7565",
  "rebuffer7566", "rebuffer7666", "rebuffer7667", "rebuffer7668", "rebuffer7794", "rebuffer9438", "remap10504",
  "remap10505"
]
reason = "the two direction flops are new sinks of the head and tail clock gates' leaves, and the cells listed after them are the base's issue decision cone, which the new cone replaces and the sweep takes out"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300
