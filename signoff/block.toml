[[mode]]
name = "func"
sdc = ["constraints/keila_dnp.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/keila_dnp.sdc"]
vars = { SDC_MODE = "shift" }

# Budgets in shift mode and of the scan ports, and every port's driver and load.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1886]
output_ns = [0.0, 0.1886]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_in_n"]
modes = ["func"]
reason = "asynchronous reset pins, rst_core_n taken by a reset synchronizer in each domain and rst_in_n by a reset synchronizer in clk_in and a plain synchronizer in clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.write_gray_q*", "u_ingress.u_fifo.read_gray_q*", "u_ingress.u_fifo.clear_request_q", "u_ingress.u_fifo.clear_ack_q"]
reason = "Gray-coded FIFO pointers and the clear request and acknowledge cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.mem_q*"]
reason = "FIFO words are read only at a read pointer that the synchronized write pointer has passed, so they are stable when taken"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
