# Cupola-SSU A0: implementation settings for sign-off
include = ["signoff/cupola_ssu.limits.toml", "signoff/cupola_ssu.power.toml", "signoff/cupola_ssu.goals.toml"]
design = "design.json"
patience = 4

# The flow's results. A database written outside the flow is judged with
# -D flow=FOLDER, and its run record says so.
[vars]
flow = "build/flow"

[files]
synth = "build/flow/1_2_yosys.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# Staging banks and index queue: the kit's typical-only views, own behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# Directed reset checks, a second bench of the same top
[[extra_bench]]
top = "cupola_ssu_reset_tb"
files = ["tb/cupola_ssu_reset_tb.sv"]
plusargs = ["+test=snapshot_in_reset"]

# Power
# Feed points are generated from the grid (make power_sources) into the
# included signoff/cupola_ssu.power.toml.
[power]
workload = "test=workload,seed=1"
mode = "func"

# Ports that the function leaves constant or unread
[[allow]]
what = "constant_output"
names = ["st_addr[0]", "st_addr[1]", "st_addr[2]", "st_addr[3]", "st_addr[4]", "st_addr[5]"]
reason = "a beat carries one 64-byte half line, so the byte offset in st_addr is always zero"

[[allow]]
what = "unread_input"
names = ["td_base[0]", "td_base[1]", "td_base[2]", "td_base[3]", "td_base[4]", "td_base[5]", "td_pitch[0]", "td_pitch[1]", "td_pitch[2]", "td_pitch[3]", "td_pitch[4]", "td_pitch[5]"]
reason = "rows are addressed in 64-byte units, so the low six bits of base and pitch are ignored as the interface specifies"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CONTROL is the only writable register and has three bits"

# Clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.clear_request", "u_apb_regs.snapshot_request", "u_apb_regs.control_merge_enable"]
reason = "handshake requests and the quasi-static merge enable from pclk, each into a sync_bit in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.clear_acknowledge", "u_apb_regs.snapshot_acknowledge", "u_apb_regs.status_flags"]
reason = "handshake acknowledges and the sticky STATUS flags from clk, each into a sync_bit in pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.rows_snapshot", "u_apb_regs.writes_snapshot", "u_apb_regs.held_snapshot", "u_apb_regs.tiles_snapshot"]
to = ["u_apb_regs.rows_copy", "u_apb_regs.writes_copy", "u_apb_regs.held_copy", "u_apb_regs.tiles_copy"]
reason = "counter snapshots stay stable from their acknowledge until the next snapshot, and pclk loads them only once the synchronised acknowledge is seen"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "shader core reset, asynchronous to clk, into reset_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset, asynchronous to pclk, into reset_sync"
