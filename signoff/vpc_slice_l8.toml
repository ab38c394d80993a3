include = "signoff/vpc_slice_l8.limits.toml"
design = "designs/vpc_slice_l8.json"

[files]
synth = "build/vpc_slice_l8/synth/netlist.v"
def = "build/vpc_slice_l8/final/final.def"
gds = "build/vpc_slice_l8/final/final.gds"

# the run-time LEF adds an antenna gate area to each input pin, which the kit's view leaves out
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/vpc_slice_l8/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# the supply is fed at both ends of every met5 strap, on the west and east edges; the list is written by
# scripts/power_sources.py from the final DEF
[power]
sources.VDD = []
sources.VSS = []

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
