include = "signoff/dsr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/dsr/synth.v"
def = "build/dsr/6_final.def"
gds = "build/dsr/6_final.gds"

# scan chains, a quarter of the chain clock's period outside the block
[[timing.port]]
name = "scan_in*"
input_pct = [0, 25]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 25]

# scan enable, timed like the scan inputs: free in functional operation,
# and switched between shift and capture cycles in the shift mode
[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
input_pct = [0, 25]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# The layout uses the kit's own LEFs, whose TopMetal1 via rule the open
# flow's copies lack, so sign-off reads the same ones.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dsr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsr_shift.sdc"]

[[inserted]]
hold = { test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in after placement; functional operation holds test_mode low, and scan_en stays free because its qualifier then holds every scan enable low"

# scan_en raised and toggled with test_mode low, against the locked cases,
# and a commit written while the core is held in reset
[[extra_bench]]
top = "dsr_scan_en_tb"
files = ["tb/dsr_scan_en_tb.sv"]
plusargs = ["+seed=1 +workload", "+seed=2", "+seed=3", "+seed=4", "+seed=5 +capture", "+seed=6 +commit_in_reset"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchroniser in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "with test_mode high the tester drives the register resets straight from the ports, past the synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.offer_request", "u_cfg_cdc.offer_acknowledge", "u_cfg_cdc.wants_set", "u_cfg_cdc.status_request", "u_cfg_cdc.status_acknowledge"]
reason = "request and acknowledge levels of the configuration offer and of the status return, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held", "u_cfg_cdc.status_held"]
reason = "the held set and the held status stay still while their request is up, and the capturing clock gate opens on the synchronised request"

# hand-off views, rebuilt from the final database by make handoff
[[rebuilt]]
committed = "handoff/dsr.lef"
built = "build/dsr/handoff/dsr.lef"

[[rebuilt]]
committed = "handoff/dsr_slow.lib"
built = "build/dsr/handoff/dsr_slow.lib"

[[rebuilt]]
committed = "handoff/dsr_typ.lib"
built = "build/dsr/handoff/dsr_typ.lib"

[[rebuilt]]
committed = "handoff/dsr_fast.lib"
built = "build/dsr/handoff/dsr_fast.lib"

[[rebuilt]]
committed = "handoff/dsr_shift_slow.lib"
built = "build/dsr/handoff/dsr_shift_slow.lib"

[[rebuilt]]
committed = "handoff/dsr_shift_typ.lib"
built = "build/dsr/handoff/dsr_shift_typ.lib"

[[rebuilt]]
committed = "handoff/dsr_shift_fast.lib"
built = "build/dsr/handoff/dsr_shift_fast.lib"

[[rebuilt]]
committed = "handoff/dsr_func.sdc"
built = "build/dsr/handoff/dsr_func.sdc"

[[rebuilt]]
committed = "handoff/dsr_shift.sdc"
built = "build/dsr/handoff/dsr_shift.sdc"

[[rebuilt]]
committed = "handoff/rule_report.txt"
built = "build/dsr/handoff/rule_report.txt"

# The outline and the pins stay those of release 1.4, rebuilt by make base.
[frozen]
start = "build/base/build/dsr/6_final.def"
keep = ["pins", "pin_order", "outline"]
