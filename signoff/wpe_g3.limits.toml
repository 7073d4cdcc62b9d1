# Baddeck-WPE specification limits, G = 3 derivative wpe_g3
kind = "block"
kit = "asap7"
# Ceiling of twice the trial-synthesis size at LANE_GROUPS = 3 (76,721)
cells = 154000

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

# Throughput: 384/G cycles per region-reference at G = 3, which serves
# 23 channels of 2160p60 (11,260,800 region-references per second) at 1.47 GHz
[[goal]]
figure = "bench_cycles_per_region_reference"
max = 128

# Power at TT on the workload run, with 1.2 mW per SRAM: 1.5 times the
# G = 2 block's 88.7 mW for 1.5 times its rate
[[goal]]
figure = "power_mw"
max = 133

# Outline at 63% starting utilisation from the frozen netlist
# (die 291.816 x 135.000 um)
[[goal]]
figure = "die_area_um2"
max = 39396
