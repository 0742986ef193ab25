include = "signoff/swa.limits.toml"
patience = 3

# power recovery of version 1.2: clock gates on the registers that seldom load; at tt on the workload,
# about 8% below version 1.1's 130.1 mW
[[goal]]
figure = "power_mw"
max = 120.0

# power and area recovery by sizing: the recovery must not grow the cells' area beyond that of version 1.2
[[goal]]
figure = "cell_area_um2"
max = 548273.0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# run-time copies of the kit's views with antenna gate area on every input
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/swa/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/swa/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["gen_beam*.u_beam_mem.u_sram/addr0", "gen_beam*.u_beam_mem.u_sram/wmask0", "gen_beam*.u_beam_mem.u_sram/addr1", "u_sched_mem.u_sram/addr0", "u_sched_mem.u_sram/wmask0", "u_sched_mem.u_sram/addr1"]
reason = "the memories' typical view limits these pins to 0.04 ns, which no cell meets; the constraints' 0.5 ns limit holds them, and the memories' setup and hold tables are flat in slew"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# drivers and loads of the constraints
[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "scan_clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# functional ports in shift, driven and strobed by the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.5, 0.5]
output_ns = [0.0, 10.0]

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
to = ["u_rst_smp.reset_meta_n"]
reason = "asynchronous reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ing_n"]
to = ["u_rst_ing.reset_meta_n"]
reason = "asynchronous reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_rst_ring.reset_meta_n"]
reason = "asynchronous reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ingress_fifo.ingress_reset_q", "u_ingress_fifo.read_reset", "u_ring_node.ring_reset_q"]
reason = "a reset of one side of the FIFO or the ring crossing reaches the other side through a synchronizer in that side's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.read_gray", "u_ingress_fifo.write_gray", "u_ring_node.ack_toggle", "u_ring_node.cross_reset", "u_ring_node.request_toggle"]
gated_by = ["u_ingress_fifo.write_reset", "u_ingress_fifo.read_reset"]
reason = "Gray pointers of the ingress FIFO, the ring crossing's toggles and its reset echo, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.storage"]
to = ["u_ingress_fifo.head_data", "u_ingress_fifo.head_tag"]
reason = "FIFO words are written before the Gray write pointer that covers them crosses, and are read only below the synchronized pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_data", "u_ring_node.held_write", "u_ring_node.held_address"]
to = ["u_ring_node.request_write_data", "u_ring_node.request_write", "u_ring_node.request_address"]
reason = "the request's address and data are held from before the request toggle crosses until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.response_q"]
to = ["u_ring_node.read_word"]
reason = "the read word is held from before the acknowledge toggle crosses until the next request"

[[crossing]]
scheme = "other"
from = ["u_ingress_fifo.*", "u_ring_node.*"]
to = ["scan_out*"]
reason = "the last flops of the clk_ing and clk_ring chains drive scan_out, which is read only in shift, where one clock drives every chain; the chains are stitched by location, so the flop that ends each chain follows the layout, and the entry names the unit that holds it"
