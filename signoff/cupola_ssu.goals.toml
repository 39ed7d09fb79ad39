# Release 1.1 goals: the clock tree's power, latency and skew and the cells
# it leaves, against release 1.0's sign-off figures (E19). Shared by A0 and
# A1, whose cells and tree are A0's.

[[goal]]
figure = "clock_power_mw"
max = 10.0

# Total power falls by at least what the tree saves: 1.0 drew 106.32 mW,
# 17.17 mW of it in the clock network.
[[goal]]
figure = "power_without_clock_mw"
value = "power_mw - clock_power_mw"
max = 89.15

[[goal]]
figure = "sequential_power_mw"
max = 8.28

[[goal]]
figure = "combinational_power_mw"
max = 6.82

[[goal]]
figure = "macro_power_mw"
max = 74.05

[[goal]]
figure = "clock_latency_ns"
max = 0.400

[[goal]]
figure = "clock_skew_ns"
max = 0.100

[[goal]]
figure = "placed_cells"
max = 51500

[[goal]]
figure = "cell_area_um2"
max = 8500
