# Baddeck-WPE specification limits, 1.6 GHz grade
# The 1.47 GHz limits with the compute clock at 625 ps and the throughput
# that serves 17 channels of 2160p60 per instance
kind = "block"
kit = "asap7"
# Ceiling of twice the trial-synthesis size at LANE_GROUPS = 2 (about 55,000)
cells = 110000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.2

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625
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

# Throughput: 17 x 489,600 region-references per second at 1.6 GHz
[[goal]]
figure = "bench_cycles_per_region_reference"
max = 192

# Outline at 63% starting utilisation from the frozen netlist
# (die 244.30 x 113.40 um)
[[goal]]
figure = "die_area_um2"
max = 27704
