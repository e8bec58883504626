include = "signoff/simrx.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/simrx_synth.v"
odb = "$flow/finish/finish.odb"
gds = "$flow/finish/simrx_top.gds"

# pad Liberty beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/simrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/simrx_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/simrx_bist.sdc"]

# macros
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains are stitched after global placement"

# board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_gain_*/pad", "u_pad_out_clk/pad", "u_pad_soft_valid/pad", "u_pad_soft_*/pad", "u_pad_rx_lock/pad", "u_pad_ring_dout/pad", "u_pad_scan_out_*/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad"]
reason = "the 10 pF board load is beyond the output pad's max_capacitance but inside its Liberty tables"

# scan lockup latches between clock domains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the core_clk tree to another clock's tree"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the reset pad, synchronized into each domain by its own reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_core.u_reg_ring.rx_reset_reg", "u_core.u_reg_ring.u_core_side.core_ready_reg"]
reason = "rx_reset, a ring register, resets the core and ADC domains through their reset_sync; the core's ready state goes back to the ring through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.write_gray[*]_reg", "u_core.u_adc_capture.read_gray[*]_reg", "u_core.u_adc_capture.read_binary[3]_reg"]
reason = "Gray pointers of the ADC FIFO; synthesis merges the read pointer's top binary bit with its equal Gray bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.dropped_reg"]
reason = "sticky FIFO overflow level from the ADC domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_ring.xfer_req_reg", "u_core.u_reg_ring.u_core_side.ack_reg"]
reason = "four-phase request and acknowledge between the ring and the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.bist_done_reg"]
reason = "BIST done, synchronized alone into the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_capture.storage[*]_reg"]
reason = "FIFO words, read only when the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_ring.xfer_addr[*]_reg", "u_core.u_reg_ring.xfer_wdata[*]_reg", "u_core.u_reg_ring.xfer_write_reg"]
reason = "transfer command held stable by the ring while its request is raised"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_ring.u_core_side.rdata[*]_reg"]
reason = "read data held by the core while it acknowledges"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.bist_fail_reg"]
reason = "BIST fail, final when done rises, loaded into the ring domain when the synchronized done rises"
