kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.6

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 1.0
fakeregfile_64x64 = 0.5

[[goal]]
figure = "die_area_um2"
max = 31172
