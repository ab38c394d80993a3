include = "signoff/vpc_slice_l8.limits.toml"
name = "vpc_slice_l8_eco"
design = "designs/vpc_slice_l8_eco.json"

[files]
synth = "build/vpc_slice_l8_eco/synth/netlist.v"
def = "build/vpc_slice_l8_eco/final/final.def"
gds = "build/vpc_slice_l8_eco/final/final.gds"

# the run-time LEF adds an antenna gate area to each input pin, which the kit's view leaves out
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/vpc_slice_l8/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# the supply is fed at both ends of every met5 strap, on the west and east edges, as in the base revision, whose
# grid the ECO leaves as it is
[power]
sources.VDD = [
  ["met5", 0.80, 24.48], ["met5", 3811.22, 24.48],
  ["met5", 0.80, 51.68], ["met5", 3811.22, 51.68],
  ["met5", 0.80, 78.88], ["met5", 3811.22, 78.88],
  ["met5", 0.80, 106.08], ["met5", 3811.22, 106.08],
  ["met5", 0.80, 133.28], ["met5", 3811.22, 133.28],
  ["met5", 0.80, 160.48], ["met5", 3811.22, 160.48],
  ["met5", 0.80, 187.68], ["met5", 3811.22, 187.68],
  ["met5", 0.80, 214.88], ["met5", 3811.22, 214.88],
  ["met5", 0.80, 242.08], ["met5", 3811.22, 242.08],
  ["met5", 0.80, 269.28], ["met5", 3811.22, 269.28],
  ["met5", 0.80, 296.48], ["met5", 3811.22, 296.48],
  ["met5", 0.80, 323.68], ["met5", 3811.22, 323.68],
  ["met5", 0.80, 350.88], ["met5", 3811.22, 350.88],
  ["met5", 0.80, 378.08], ["met5", 3811.22, 378.08],
  ["met5", 0.80, 405.28], ["met5", 3811.22, 405.28],
  ["met5", 0.80, 432.48], ["met5", 3811.22, 432.48],
  ["met5", 0.80, 459.68], ["met5", 3811.22, 459.68],
  ["met5", 0.80, 486.88], ["met5", 3811.22, 486.88],
  ["met5", 0.80, 514.08], ["met5", 3811.22, 514.08],
  ["met5", 0.80, 541.28], ["met5", 3811.22, 541.28],
  ["met5", 0.80, 568.48], ["met5", 3811.22, 568.48],
  ["met5", 0.80, 595.68], ["met5", 3811.22, 595.68],
  ["met5", 0.80, 622.88], ["met5", 3811.22, 622.88],
  ["met5", 0.80, 650.08], ["met5", 3811.22, 650.08],
  ["met5", 0.80, 677.28], ["met5", 3811.22, 677.28],
  ["met5", 0.80, 704.48], ["met5", 3811.22, 704.48],
  ["met5", 0.80, 731.68], ["met5", 3811.22, 731.68],
  ["met5", 0.80, 758.88], ["met5", 3811.22, 758.88],
  ["met5", 0.80, 786.08], ["met5", 3811.22, 786.08],
  ["met5", 0.80, 813.28], ["met5", 3811.22, 813.28],
  ["met5", 0.80, 840.48], ["met5", 3811.22, 840.48],
  ["met5", 0.80, 867.68], ["met5", 3811.22, 867.68],
  ["met5", 0.80, 894.88], ["met5", 3811.22, 894.88],
  ["met5", 0.80, 922.08], ["met5", 3811.22, 922.08],
  ["met5", 0.80, 949.28], ["met5", 3811.22, 949.28],
  ["met5", 0.80, 976.48], ["met5", 3811.22, 976.48],
  ["met5", 0.80, 1003.68], ["met5", 3811.22, 1003.68],
  ["met5", 0.80, 1030.88], ["met5", 3811.22, 1030.88],
  ["met5", 0.80, 1058.08], ["met5", 3811.22, 1058.08],
  ["met5", 0.80, 1085.28], ["met5", 3811.22, 1085.28],
  ["met5", 0.80, 1112.48], ["met5", 3811.22, 1112.48],
  ["met5", 0.80, 1139.68], ["met5", 3811.22, 1139.68],
  ["met5", 0.80, 1166.88], ["met5", 3811.22, 1166.88],
  ["met5", 0.80, 1194.08], ["met5", 3811.22, 1194.08],
  ["met5", 0.80, 1221.28], ["met5", 3811.22, 1221.28],
  ["met5", 0.80, 1248.48], ["met5", 3811.22, 1248.48],
  ["met5", 0.80, 1275.68], ["met5", 3811.22, 1275.68],
  ["met5", 0.80, 1302.88], ["met5", 3811.22, 1302.88],
  ["met5", 0.80, 1330.08], ["met5", 3811.22, 1330.08],
  ["met5", 0.80, 1357.28], ["met5", 3811.22, 1357.28],
  ["met5", 0.80, 1384.48], ["met5", 3811.22, 1384.48],
  ["met5", 0.80, 1411.68], ["met5", 3811.22, 1411.68],
  ["met5", 0.80, 1438.88], ["met5", 3811.22, 1438.88],
  ["met5", 0.80, 1466.08], ["met5", 3811.22, 1466.08],
  ["met5", 0.80, 1493.28], ["met5", 3811.22, 1493.28],
  ["met5", 0.80, 1520.48], ["met5", 3811.22, 1520.48],
  ["met5", 0.80, 1547.68], ["met5", 3811.22, 1547.68],
  ["met5", 0.80, 1574.88], ["met5", 3811.22, 1574.88],
  ["met5", 0.80, 1602.08], ["met5", 3811.22, 1602.08],
  ["met5", 0.80, 1629.28], ["met5", 3811.22, 1629.28],
  ["met5", 0.80, 1656.48], ["met5", 3811.22, 1656.48],
  ["met5", 0.80, 1683.68], ["met5", 3811.22, 1683.68],
  ["met5", 0.80, 1710.88], ["met5", 3811.22, 1710.88],
  ["met5", 0.80, 1738.08], ["met5", 3811.22, 1738.08],
  ["met5", 0.80, 1765.28], ["met5", 3811.22, 1765.28],
  ["met5", 0.80, 1792.48], ["met5", 3811.22, 1792.48],
  ["met5", 0.80, 1819.68], ["met5", 3811.22, 1819.68],
  ["met5", 0.80, 1846.88], ["met5", 3811.22, 1846.88],
  ["met5", 0.80, 1874.08], ["met5", 3811.22, 1874.08],
  ["met5", 0.80, 1901.28], ["met5", 3811.22, 1901.28],
]
sources.VSS = [
  ["met5", 0.80, 38.08], ["met5", 3811.22, 38.08],
  ["met5", 0.80, 65.28], ["met5", 3811.22, 65.28],
  ["met5", 0.80, 92.48], ["met5", 3811.22, 92.48],
  ["met5", 0.80, 119.68], ["met5", 3811.22, 119.68],
  ["met5", 0.80, 146.88], ["met5", 3811.22, 146.88],
  ["met5", 0.80, 174.08], ["met5", 3811.22, 174.08],
  ["met5", 0.80, 201.28], ["met5", 3811.22, 201.28],
  ["met5", 0.80, 228.48], ["met5", 3811.22, 228.48],
  ["met5", 0.80, 255.68], ["met5", 3811.22, 255.68],
  ["met5", 0.80, 282.88], ["met5", 3811.22, 282.88],
  ["met5", 0.80, 310.08], ["met5", 3811.22, 310.08],
  ["met5", 0.80, 337.28], ["met5", 3811.22, 337.28],
  ["met5", 0.80, 364.48], ["met5", 3811.22, 364.48],
  ["met5", 0.80, 391.68], ["met5", 3811.22, 391.68],
  ["met5", 0.80, 418.88], ["met5", 3811.22, 418.88],
  ["met5", 0.80, 446.08], ["met5", 3811.22, 446.08],
  ["met5", 0.80, 473.28], ["met5", 3811.22, 473.28],
  ["met5", 0.80, 500.48], ["met5", 3811.22, 500.48],
  ["met5", 0.80, 527.68], ["met5", 3811.22, 527.68],
  ["met5", 0.80, 554.88], ["met5", 3811.22, 554.88],
  ["met5", 0.80, 582.08], ["met5", 3811.22, 582.08],
  ["met5", 0.80, 609.28], ["met5", 3811.22, 609.28],
  ["met5", 0.80, 636.48], ["met5", 3811.22, 636.48],
  ["met5", 0.80, 663.68], ["met5", 3811.22, 663.68],
  ["met5", 0.80, 690.88], ["met5", 3811.22, 690.88],
  ["met5", 0.80, 718.08], ["met5", 3811.22, 718.08],
  ["met5", 0.80, 745.28], ["met5", 3811.22, 745.28],
  ["met5", 0.80, 772.48], ["met5", 3811.22, 772.48],
  ["met5", 0.80, 799.68], ["met5", 3811.22, 799.68],
  ["met5", 0.80, 826.88], ["met5", 3811.22, 826.88],
  ["met5", 0.80, 854.08], ["met5", 3811.22, 854.08],
  ["met5", 0.80, 881.28], ["met5", 3811.22, 881.28],
  ["met5", 0.80, 908.48], ["met5", 3811.22, 908.48],
  ["met5", 0.80, 935.68], ["met5", 3811.22, 935.68],
  ["met5", 0.80, 962.88], ["met5", 3811.22, 962.88],
  ["met5", 0.80, 990.08], ["met5", 3811.22, 990.08],
  ["met5", 0.80, 1017.28], ["met5", 3811.22, 1017.28],
  ["met5", 0.80, 1044.48], ["met5", 3811.22, 1044.48],
  ["met5", 0.80, 1071.68], ["met5", 3811.22, 1071.68],
  ["met5", 0.80, 1098.88], ["met5", 3811.22, 1098.88],
  ["met5", 0.80, 1126.08], ["met5", 3811.22, 1126.08],
  ["met5", 0.80, 1153.28], ["met5", 3811.22, 1153.28],
  ["met5", 0.80, 1180.48], ["met5", 3811.22, 1180.48],
  ["met5", 0.80, 1207.68], ["met5", 3811.22, 1207.68],
  ["met5", 0.80, 1234.88], ["met5", 3811.22, 1234.88],
  ["met5", 0.80, 1262.08], ["met5", 3811.22, 1262.08],
  ["met5", 0.80, 1289.28], ["met5", 3811.22, 1289.28],
  ["met5", 0.80, 1316.48], ["met5", 3811.22, 1316.48],
  ["met5", 0.80, 1343.68], ["met5", 3811.22, 1343.68],
  ["met5", 0.80, 1370.88], ["met5", 3811.22, 1370.88],
  ["met5", 0.80, 1398.08], ["met5", 3811.22, 1398.08],
  ["met5", 0.80, 1425.28], ["met5", 3811.22, 1425.28],
  ["met5", 0.80, 1452.48], ["met5", 3811.22, 1452.48],
  ["met5", 0.80, 1479.68], ["met5", 3811.22, 1479.68],
  ["met5", 0.80, 1506.88], ["met5", 3811.22, 1506.88],
  ["met5", 0.80, 1534.08], ["met5", 3811.22, 1534.08],
  ["met5", 0.80, 1561.28], ["met5", 3811.22, 1561.28],
  ["met5", 0.80, 1588.48], ["met5", 3811.22, 1588.48],
  ["met5", 0.80, 1615.68], ["met5", 3811.22, 1615.68],
  ["met5", 0.80, 1642.88], ["met5", 3811.22, 1642.88],
  ["met5", 0.80, 1670.08], ["met5", 3811.22, 1670.08],
  ["met5", 0.80, 1697.28], ["met5", 3811.22, 1697.28],
  ["met5", 0.80, 1724.48], ["met5", 3811.22, 1724.48],
  ["met5", 0.80, 1751.68], ["met5", 3811.22, 1751.68],
  ["met5", 0.80, 1778.88], ["met5", 3811.22, 1778.88],
  ["met5", 0.80, 1806.08], ["met5", 3811.22, 1806.08],
  ["met5", 0.80, 1833.28], ["met5", 3811.22, 1833.28],
  ["met5", 0.80, 1860.48], ["met5", 3811.22, 1860.48],
  ["met5", 0.80, 1887.68], ["met5", 3811.22, 1887.68],
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# header bits 113 to 96 are reserved at eight lanes, where bit 114 carries the direction on egress and a word address bit
# on ingress: the interface ignores them on ingress and sends them as zero on egress
[[allow]]
what = "constant_output"
names = ["out_data[96]", "out_data[97]", "out_data[98]", "out_data[99]", "out_data[100]", "out_data[101]", "out_data[102]", "out_data[103]", "out_data[104]", "out_data[105]", "out_data[106]", "out_data[107]", "out_data[108]", "out_data[109]", "out_data[110]", "out_data[111]", "out_data[112]", "out_data[113]"]
reason = "reserved egress header bits, zero by the interface description"

[[allow]]
what = "unread_input"
names = ["in_data[96]", "in_data[97]", "in_data[98]", "in_data[99]", "in_data[100]", "in_data[101]", "in_data[102]", "in_data[103]", "in_data[104]", "in_data[105]", "in_data[106]", "in_data[107]", "in_data[108]", "in_data[109]", "in_data[110]", "in_data[111]", "in_data[112]", "in_data[113]"]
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

[frozen]
start = "build/vpc_slice_l8/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# generated by scripts/eco_except.py from the ECO's list of new flops and swept cells (reports/eco_except.txt)
except = [
  "u_issue_sequencer.tail_dir$_DFF_P_", "u_issue_sequencer.head_dir$_DFF_P_", "_31069_", "_31070_", "_31072_",
  "_31073_", "_31074_", "_31075_", "_31076_", "_31077_", "_31079_", "_31080_", "_31082_", "_31083_", "_31085_",
  "_31086_", "_31087_", "_31088_", "_31089_", "_31090_", "_31091_", "_31092_", "_31093_", "_31094_", "_32369_",
  "_32414_", "_32587_", "_32591_", "_32592_", "_32593_", "_38709_", "_38710_", "_38712_", "_38713_", "_38714_",
  "_38715_", "_38716_", "_38717_", "_38719_", "_38720_", "_38721_", "_38722_", "_38724_", "_38725_", "_38726_",
  "_38727_", "_38728_", "_38729_", "_38730_", "_38731_", "_38732_", "_38735_", "_38736_", "_38737_", "_38738_",
  "_38739_", "_38740_", "_38741_", "_38742_", "_38743_", "_38744_", "_38745_", "_38746_", "_38747_", "_38748_",
  "_38749_", "_38750_", "_38751_", "_38752_", "_38753_", "_38754_", "_38755_", "_38756_", "_38757_", "_38758_",
  "_38759_", "_38761_", "_38762_", "_38763_", "_38764_", "_38765_", "_38766_", "_38768_", "_38769_", "_38770_",
  "_58881_", "_58882_", "_58883_", "_58884_", "_58885_", "_58889_", "_58890_", "_58929_", "_58930_", "_58931_",
  "_58933_", "_59282_", "_59283_", "load_slew19880", "rebuffer1048", "rebuffer10791", "rebuffer10795",
  "rebuffer10796", "rebuffer1144", "rebuffer11799", "rebuffer11800", "rebuffer1380", "rebuffer15635", "rebuffer16503",
  "rebuffer17332", "rebuffer5476", "remap14726", "remap14865", "remap14911"
]
reason = "the two direction flops are new sinks of the head and tail clock gates' leaves, and the cells listed after them are the base's issue decision cone, which the new cone replaces and the sweep takes out"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300
