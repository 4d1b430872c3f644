include = "signoff/ospi.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ospi.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's models OR writes (256x128) or have other pins (64x64)
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after the first global placement"

# full load, as the specification defines it, over its steady window
[power]
workload = "test=fullload"
from_ns = "fullload_from_ns"
to_ns = "fullload_to_ns"

# pins that the limits leave without a budget: driver and load as for the neighbouring interface
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "phy_*"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "flash_rst_n", "apb_rst_n"]
to = ["u_core_reset_sync.stage1_n", "u_core_reset_sync.stage2_n", "u_flash_reset_sync.stage1_n", "u_flash_reset_sync.stage2_n", "u_apb_reset_sync.stage1_n", "u_apb_reset_sync.stage2_n"]
modes = ["func"]
reason = "each domain's reset pin is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_cmd_fifo.read_gray", "u_link.u_cmd_fifo.write_gray", "u_link.u_engine.ack_gray", "u_link.u_engine.complete_gray", "u_link.u_fetch.epoch_gray", "u_link.u_fetch.free_gray", "u_config.u_parity_events.core_gray", "u_config.u_tag_events.core_gray"]
reason = "Gray-coded pointers, abort epoch and event counts, which change one bit at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_reset.acknowledge", "u_link.u_reset.fault", "u_link.u_reset.flash_up", "u_link.u_reset.request", "u_config.u_sync.core_ack", "u_config.u_sync.core_reload", "u_config.u_sync.core_req", "u_config.u_sync.flash_ack", "u_config.u_sync.flash_reload", "u_config.u_sync.flash_req", "u_config.u_sync.inject_ack", "u_config.u_sync.inject_req", "u_config.u_sync.invalidate_ack", "u_config.u_sync.invalidate_request", "u_config.u_parity_events.core_valid", "u_config.u_parity_events.echo", "u_config.u_tag_events.core_valid", "u_config.u_tag_events.echo"]
reason = "request and acknowledge levels of the reset, configuration, injection, invalidate and event handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_cache.u_refill.core_ready", "u_config.u_sync.core_cfg_ready", "u_config.u_sync.flash_cfg_ready"]
reason = "status levels that the APB side only reads in STATUS"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_sync.core_hold", "u_config.u_sync.flash_hold_opcode", "u_config.u_sync.flash_hold_mode_en", "u_config.u_sync.flash_hold_mode_byte", "u_config.u_sync.flash_hold_dummy", "u_config.u_sync.flash_hold_addr4", "u_config.u_sync.flash_hold_cs_high"]
reason = "holding registers that stay still while the request crosses; the shadows load only on the synchronized request"

[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flop of each scan chain drives scan_out, which is read only in shift mode, where the chain is timed on scan_clk; which flop ends a chain follows placement"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_engine.slot_tag"]
reason = "slot tags are read only behind the synchronized completion pointer"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_fetch.free_list"]
reason = "free-list entries are written at the edge that moves the free count past them, and read only behind the synchronized free count"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_cmd_fifo.entry"]
reason = "command FIFO words are read only behind the synchronized write pointer"

# netlist structure
[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "the register file answers every access without wait states, so PREADY is tied high"

[[allow]]
what = "unread_input"
names = ["ahb_*_haddr[28]", "ahb_*_haddr[29]", "ahb_*_haddr[30]", "ahb_*_haddr[31]", "ahb_*_hprot", "apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "bus fields that the specification ignores: HADDR above the 256 MB window, HPROT, PPROT, and PADDR[1:0] of word-aligned registers"
