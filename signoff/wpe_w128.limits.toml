# Baddeck-WPE specification limits, wide-memory derivative wpe_w128
kind = "block"
kit = "asap7"
# Ceiling of twice the estimate at LANE_GROUPS = 2 with the wide memory
# (about 56,500: the G = 2 block's 55,458 and the even-row staging)
cells = 113000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The requirements' 1.2 mW for a 256x64 macro, scaled by its bits
macro_mw.fakeram_256x128 = 2.4

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Pixel stream
[[timing.port]]
name = ["px_data*", "px_region*", "px_plane*", "px_ref*", "px_valid"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["px_ready"]
modes = ["func"]
output_ns = [0.0, 0.300]

# Record bus
[[timing.port]]
name = ["rec_ready"]
modes = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = ["rec_data*", "rec_valid"]
modes = ["func"]
output_ns = [0.0, 0.270]

# AHB-Lite
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["hreadyout", "hrdata*", "hresp"]
modes = ["func"]
output_ns = [0.0, 1.0]

# Throughput: 192 cycles per region-reference at G = 2, as the G = 2
# block at 680 ps (15 channels of 2160p60)
[[goal]]
figure = "bench_cycles_per_region_reference"
max = 200

# Power at TT on the workload run at 680 ps, with 2.4 mW per SRAM: at
# least 5 mW below the G = 2 block's 77.1 mW at release 3.0
[[goal]]
figure = "power_mw"
max = 72

# The G = 2 block's slot (die 244.30 x 113.40 um)
[[goal]]
figure = "die_area_um2"
max = 27704
