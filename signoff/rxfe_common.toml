include = "signoff/rxfe.limits.toml"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rxfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxfe_shift.sdc"]

# PORTS
# Drivers and loads for every port; the shift-mode budgets for the functional ports, which shift
# from the scan clock.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "asynchronous assertion, release synchronized by two flops in the core domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_adc_n"]
to = ["u_adc_reset.stage1", "u_adc_reset.stage2"]
reason = "asynchronous assertion, release synchronized by two flops in the converter domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_bb_n"]
to = ["u_bb_reset.stage1", "u_bb_reset.stage2"]
reason = "asynchronous assertion, release synchronized by two flops in the baseband domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.u_write_side.gray", "u_input_fifo.u_write_side.request", "u_input_fifo.u_write_side.ack",
        "u_input_fifo.u_read_side.gray", "u_input_fifo.u_read_side.request", "u_input_fifo.u_read_side.ack",
        "u_output_fifo.u_write_side.gray", "u_output_fifo.u_write_side.request", "u_output_fifo.u_write_side.ack",
        "u_output_fifo.u_read_side.gray", "u_output_fifo.u_read_side.request", "u_output_fifo.u_read_side.ack",
        "u_cfg_fifo.u_write_side.gray", "u_cfg_fifo.u_write_side.request", "u_cfg_fifo.u_write_side.ack",
        "u_cfg_fifo.u_read_side.gray", "u_cfg_fifo.u_read_side.request", "u_cfg_fifo.u_read_side.ack",
        "u_energy_detect.cca_flags"]
reason = "Gray-coded FIFO pointers, the level flush request and acknowledge of each two-clock FIFO, and the busy flags, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_fifo.storage"]
to = ["u_cfg_fifo.rd_data"]
reason = "configuration words are held in the baseband-side storage until the core has seen the synchronized write pointer pass them"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, transparent while the launching clock is low"

# POWER
[power]
workload = "test=workload"

# The power goal is each configuration's own.

# BENCHES
# The gate-count bench wraps the testbench and reaches the six regional gate cells and the macros,
# which the testbench itself may not do. It runs on the RTL only, for coverage and mutants.
[[extra_bench]]
top = "rxfe_gate_tb"
files = ["tb/rxfe_tb.sv", "tb/rxfe_gate_tb.sv"]
plusargs = ["+test=bandwidth"]
timescale = "1ns/1ps"

# COVERAGE
[[coverage.exclude]]
module = "chsel_pkg"
text = ["return table_40[k]", "return table_56[k]", "return table_64[k]", "return table_48[k]"]
reason = "CHSEL_TAPS is 32, so only the 32-tap table of default taps is ever selected"

[[coverage.exclude]]
module = "nco"
text = ["default: quarter_wave = 11'd0"]
reason = "the quarter-wave table is read at indices 0 to 64 only, which all have their own items"

[[coverage.exclude]]
module = "chsel"
text = ["tap_active[k] <= (tap_write && 32'(tap_write_index) == k)"]
reason = "cfg_regs takes no word while a commit is pending, so a write strobe never meets a commit"

[[coverage.exclude]]
module = "energy_detect"
text = ["thr_active[j] <= (thr_write && cfg_addr[2:0] == 3'(j))"]
reason = "cfg_regs takes no word while a commit is pending, so a write strobe never meets a commit"

[[coverage.exclude]]
module = "history_buffer"
text = ["if (replay_start) begin"]
reason = "cfg_regs requests a replay only while replay_busy is low, so a start never meets an active replay"

[[coverage.exclude]]
module = "input_fifo"
text = ["end else if (rst_adc | ~write_running | write_clear | wr_valid) begin"]
reason = "the capture valid is low only while the reset holds the write side out of running"
