# Release 1.1: the functional ECO on the routed release 1.0 database (the specification's
# chip-select high time). The RTL and bench are the release's with the patches of eco/,
# applied under build/eco by make.
include = "signoff/ospi_eco.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/ospi.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# the start is the routed release 1.0 database; only the ECO's cells may differ
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the frozen, routed block: the listed cells are gates of the old logic that drive nothing once the patch has rewired their loads, removed by the ECO stage"
except = [
# ECO-EXCEPT-BEGIN (written by scripts/eco_except.py from the ECO stage's change list)
  "_46039_",
  "_46102_",
  "_46106_",
  "_46121_",
  "_46126_",
  "_46127_",
  "_46128_",
  "_46129_",
  "_46130_",
  "_46131_",
  "_46133_",
  "_46142_",
  "_46143_",
  "_46144_",
  "_46145_",
  "_46146_",
  "_46150_",
  "_46153_",
  "_46154_",
  "_46155_",
  "_46156_",
  "_46157_",
  "_46160_",
  "_46163_",
  "_46166_",
  "_46169_",
  "_46172_",
  "_46175_",
  "_46176_",
  "_46177_",
  "_46180_",
  "_46181_",
  "_46182_",
  "_46185_",
  "_46186_",
  "_46187_",
  "_46190_",
  "_46193_",
  "_46194_",
  "_46197_",
  "_46199_",
  "_46202_",
  "_46203_",
  "_46206_",
  "_46208_",
  "_46211_",
  "_46212_",
  "_46215_",
  "_46218_",
  "_46221_",
  "_46222_",
  "_46225_",
  "_46228_",
  "_46231_",
  "_46234_",
  "_46235_",
  "_46238_",
  "_46239_",
  "_46242_",
  "_46243_",
  "_46246_",
  "_46247_",
  "_46250_",
  "_46251_",
  "_46255_",
  "_46258_",
  "_46261_",
  "_46262_",
  "_46265_",
  "_46266_",
  "_46269_",
  "_46270_",
  "_46273_",
  "_46274_",
  "_46277_",
  "_46278_",
  "_46279_",
  "_46281_",
  "_46284_",
  "_46285_",
  "_46286_",
  "_46288_",
  "_46292_",
  "_46293_",
  "_46362_",
  "_46363_",
  "_46365_",
  "_46431_",
  "_46432_",
  "_46433_",
  "_46434_",
  "_46501_",
  "_46502_",
  "_46569_",
  "_46571_",
  "_46637_",
  "_46639_",
  "_46705_",
  "_46706_",
  "_46773_",
  "_46841_",
  "_46843_",
  "_46909_",
  "_46911_",
  "_46977_",
  "_47045_",
  "_47046_",
  "_47113_",
  "_47181_",
  "_47249_",
  "_47250_",
  "_47251_",
  "_48160_",
  "_48161_",
  "_48162_",
  "_48164_",
  "_48166_",
  "_48167_",
  "_48168_",
  "_48169_",
  "_52006_",
  "_52008_",
  "_52011_",
  "_52013_",
  "_52015_",
  "_52016_",
  "_52017_",
  "_52020_",
  "_52021_",
  "_52022_",
  "_52023_",
  "_52028_",
  "_52029_",
  "_52034_",
  "_52035_",
  "_52040_",
  "_52041_",
  "_52042_",
  "_52043_",
  "_52044_",
  "_52048_",
  "_52049_",
  "_52053_",
  "_52054_",
  "_52055_",
  "_52056_",
  "_52059_",
  "_52060_",
  "_52064_",
  "_52065_",
  "_52069_",
  "_52070_",
  "_52074_",
  "_52075_",
  "_52079_",
  "_52080_",
  "_52084_",
  "_52085_",
  "_52086_",
  "_52087_",
  "_52088_",
  "_52091_",
  "_52092_",
  "_52093_",
  "_52097_",
  "_52102_",
  "_52107_",
  "_52110_",
  "_52111_",
  "_52113_",
  "_52118_",
  "_52121_",
  "_52226_",
  "_52250_",
  "_52251_",
  "_56002_",
  "_56003_",
  "_56004_",
  "_56005_",
  "_57351_",
  "_57354_",
  "_57355_",
  "_57356_",
  "_57357_",
  "_57358_",
  "_57359_",
  "_57360_",
  "_57361_",
  "_57362_",
  "_57363_",
  "_57364_",
  "_57365_",
  "_57369_",
  "_57370_",
  "_57371_",
  "_57372_",
  "_57373_",
  "_57374_",
  "_57375_",
  "_57377_",
  "_57378_",
  "_57379_",
  "_57380_",
  "_57381_",
  "_57382_",
  "_57383_",
  "_57384_",
  "_57385_",
  "_57386_",
  "_57387_",
  "_60006_",
  "_60007_",
  "_60008_",
  "_60009_",
  "_60023_",
  "_60024_",
  "_60025_",
  "_60026_",
  "_60027_",
  "_60039_",
  "_60040_",
  "_60041_",
  "_60174_",
  "_60195_",
  "_60196_",
  "rebuffer1738",
  "rebuffer1739",
  "rebuffer2603",
  "rebuffer2668",
  "rebuffer2701",
  "rebuffer2703",
  "rebuffer2704",
  "rebuffer2705",
  "rebuffer2707",
  "rebuffer2708",
  "rebuffer2709",
  "rebuffer2710",
  "rebuffer2711",
  "rebuffer2712",
  "rebuffer2713",
  "rebuffer2714",
  "rebuffer2715",
  "rebuffer2716",
  "rebuffer2717",
  "rebuffer2718",
  "rebuffer2719",
  "rebuffer2720",
  "rebuffer2721",
  "rebuffer2722",
  "rebuffer2723",
  "rebuffer2724",
  "rebuffer2725",
  "rebuffer2726",
  "rebuffer2727",
  "rebuffer2729",
  "rebuffer2730",
  "rebuffer2731",
  "rebuffer2732",
  "rebuffer2733",
  "rebuffer2734",
  "rebuffer2735",
  "rebuffer2736",
  "rebuffer2737",
  "rebuffer2738",
  "rebuffer2739",
  "rebuffer2740",
  "rebuffer2741",
  "rebuffer2742",
  "rebuffer2743",
  "rebuffer3824",
  "rebuffer3827",
  "rebuffer3833",
  "rebuffer3834",
  "rebuffer3835",
  "rebuffer4396",
  "rebuffer4397",
  "rebuffer4454",
  "rebuffer4455",
  "rebuffer4870",
  "rebuffer4920",
  "rebuffer5359",
  "rebuffer5371",
  "rebuffer6309",
  "rebuffer6514",
  "rebuffer6525",
  "rebuffer6526",
  "rebuffer6527",
  "rebuffer6531",
  "rebuffer6532",
  "rebuffer6533",
  "rebuffer6534",
  "rebuffer6535",
  "rebuffer6536",
  "remap6690",
  "remap6691",
# ECO-EXCEPT-END
]

# The ECO's own targets, from the estimate that scripts/eco_patch.py writes from the edits
# alone, before the ECO stage runs (make eco-patch, in build/eco/flow/patch.txt): 459 cells
# added (443 copied gates and 16 registers), 296 cells freed and 1,152 nets touched.
# Added cells may grow by a quarter for repair buffers, removed cells by a tenth, resized
# cells stay under a tenth of the added ones, start cells never move, and the router may
# rewire half as many neighbouring nets again as the edits touch. Each figure is rounded
# to the nearest cell or net. Release 1.1's first patch, the chip-select high time alone
# (runs r013 and r015), gave 449, 256 and 1,102 and goals of 561, 282, 45, 0 and 1,653 by
# the same rule. The epoch acknowledgement's one-step fix enlarged the patch, and these
# goals were set again from its estimate before the ECO stage ran on it.
[[goal]]
figure = "cells_added"
max = 574

[[goal]]
figure = "cells_removed"
max = 326

[[goal]]
figure = "cells_resized"
max = 46

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1728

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
from = ["u_link.u_cmd_fifo.entry"]
reason = "command FIFO words are read only behind the synchronized write pointer"

# netlist structure
[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "the register file answers every access without wait states, so PREADY is tied high"

[[allow]]
what = "unread_input"
names = ["ahb_*_haddr[0]", "ahb_*_haddr[1]", "ahb_*_haddr[2]", "ahb_*_haddr[28]", "ahb_*_haddr[29]", "ahb_*_haddr[30]", "ahb_*_haddr[31]", "ahb_*_hsize[0]", "ahb_*_hsize[1]", "ahb_*_hprot", "apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "bus fields that the specification ignores: HADDR above the 256 MB window and below the doubleword, HSIZE below 64 bits (a read returns the whole doubleword), HPROT, PPROT, and PADDR[1:0] of word-aligned registers"
