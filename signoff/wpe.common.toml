# ============================================================================
# wpe.common.toml   Ports, crossings and IR share of every block
# ============================================================================
# ----------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------------
# The neighbouring partitions drive from a BUFx2-class cell and load each
# output with about 4 fF (constraints/wpe.sdc gives the derivation).
[[timing.port]]
name     = "*"
modes    = ["func", "shift"]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

# Scan ports: chains 0 to 6 on clk with the pixel stream's budget, chain 7
# on hclk with the AHB budget.
[[timing.port]]
name      = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.300]

[[timing.port]]
name      = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = ["scan_in[7]"]
modes     = ["func", "shift"]
input_ns  = [0.0, 1.0]

[[timing.port]]
name      = ["scan_out[7]"]
modes     = ["func", "shift"]
output_ns = [0.0, 1.0]

# Shift keeps the functional budgets of every interface.
[[timing.port]]
name      = ["px_data*", "px_region*", "px_plane*", "px_ref*", "px_valid"]
modes     = ["shift"]
input_ns  = [0.0, 0.300]

[[timing.port]]
name      = ["px_ready"]
modes     = ["shift"]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = ["rec_ready"]
modes     = ["shift"]
input_ns  = [0.0, 0.270]

[[timing.port]]
name      = ["rec_data*", "rec_valid"]
modes     = ["shift"]
output_ns = [0.0, 0.270]

[[timing.port]]
name      = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]

[[timing.port]]
name      = ["hreadyout", "hrdata*", "hresp"]
modes     = ["shift"]
output_ns = [0.0, 1.0]

# ----------------------------------------------------------------------------
# Scan, inserted by the layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and are stitched into eight chains after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "the compute reset pin enters clk and hclk only through two-flop synchronisers"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_ahb_regs.request", "*u_ahb_regs.acknowledge", "*u_ahb_regs.records_gray", "*u_ahb_regs.errors_gray",
          "*u_ahb_regs.u_error_hold.held", "*u_ahb_regs.u_error_hold.acknowledge"]
reason = "threshold handshake request and acknowledge; Gray-coded record and error counters; error hold handshake, the held flag into hclk and its acknowledge into clk"

[[crossing]]
scheme = "qualified"
from   = ["*u_ahb_regs.held_fade", "*u_ahb_regs.held_flash"]
reason = "thresholds held stable while the request is high, captured on the synchronised request"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["hsize"]
reason = "every access is taken as a word, so the transfer size is not decoded"

[[allow]]
what   = "constant_output"
names  = ["hreadyout", "hresp"]
reason = "the register file answers with no wait state and always OKAY"

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]",
          "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]",
          "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]",
          "hwdata[30]", "hwdata[31]"]
reason = "registers are words, so the byte offset goes unused; SEQ and NONSEQ are taken alike; no writable field is wider than 12 bits"

[[allow]]
what   = "constant_output"
names  = ["hrdata[16]", "hrdata[17]", "hrdata[18]", "hrdata[19]", "hrdata[21]", "hrdata[23]",
          "hrdata[27]", "hrdata[29]", "hrdata[31]"]
reason = "no register holds a one there: the widest field is 16 bits, and the ID's upper half 0x5750 has zeros in these bits"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# The block's share of the 3% IR limit; the chip top takes the other 1%
# (specification, section 9.4).
[[goal]]
figure = "ir_drop_pct"
max    = 2

