# The same locked limits as the released block. The second file lists the released cells
# that the cone patch removes, which the frozen placement would otherwise count as changes,
# with its reason. It is generated: the ECO's apply stage writes it into its build folder
# (flow/eco/apply_patch.tcl), and make eco1-frozen-list copies it here.
include = ["signoff/gossamer_lbt.limits.toml", "signoff/gossamer_lbt_eco1.frozen.toml"]
name = "gossamer_lbt_eco1"
design = "$eco/src/design.json"
patience = 4

[vars]
build = "build/gossamer_lbt"
eco = "build/gossamer_lbt_eco1"

[files]
synth = "$eco/synth.v"
odb = "$eco/mend/final.odb"
gds = "$eco/mend/final.gds"

# FUNCTIONAL ECO ON RELEASE 1.1
# The layout starts from release 1.1's final database and keeps its pins, their order, its
# outline and the place of every released cell; the cells that the patch removed are the
# exceptions listed in the included file.
[frozen]
start = "$build/final.odb"
keep = ["pins", "pin_order", "outline", "placement"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps plain flops for scan flops after the floorplan and stitches eight chains after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset into reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode takes the reset straight from core_rst_n while the tester holds it"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_config.request", "u_cdc_config.acknowledge", "u_cdc_status.request", "u_cdc_status.acknowledge"]
reason = "four-phase handshake flags, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_config.snapshot", "result_word"]
reason = "handshake data, held while the request is high and taken on the rising synchronised request; the status payload register is named result_word, after the top-level net that it drives, once synthesis flattens the design"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the register file takes a transfer on NONSEQ and SEQ alike, both with htrans[1] high; IDLE and BUSY both take none, so htrans[0] selects nothing here"
