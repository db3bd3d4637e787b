kind = "block"
kit = "asap7"
cells = 134000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 3.0
fakeram_256x128 = 1.8
fakeram7_64x256 = 1.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "stream_*"
modes = ["func"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[timing.port]]
name = "start"
modes = ["func"]
input_ns = [0.0, 0.377]

[[timing.port]]
name = "done"
modes = ["func"]
output_ns = [0.0, 0.377]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.377]

[[goal]]
figure = "bench_block_cycles"
max = 2200

[[goal]]
figure = "die_area_um2"
max = 405235.56
