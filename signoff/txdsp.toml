# ============================================================================
# txdsp.toml  Sign-off configuration of the txdsp block
# ============================================================================

include = "signoff/txdsp.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/taps6/1_synth.v"
odb   = "build/flow/taps6/6_final.odb"
gds   = "build/flow/taps6/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout, so the RTL ties scan_out low and leaves scan_in unread"

# ----------------------------------------------------------------------------
# Power-up starts
# ----------------------------------------------------------------------------
# The powerup test from random start values of every flop without reset
# (seeds 1 to 11) and from all ones, since the bench's own runs start from
# zeros: the link port must stay shut while link_rst_n is low whatever the
# flops hold (the txdsp Interface Definition, section 6).

[[extra_bench]]
top      = "txdsp_tb"
files    = ["tb/txdsp_tb.sv"]
inc      = ["tb"]
plusargs = [
             "+test=powerup +verilator+rand+reset+2 +verilator+seed+1",
             "+test=powerup +verilator+rand+reset+2 +verilator+seed+2",
             "+test=powerup +verilator+rand+reset+2 +verilator+seed+3",
             "+test=powerup +verilator+rand+reset+2 +verilator+seed+4",
             "+test=powerup +verilator+rand+reset+2 +verilator+seed+5",
             "+test=powerup +verilator+rand+reset+2 +verilator+seed+6",
             "+test=powerup +verilator+rand+reset+2 +verilator+seed+7",
             "+test=powerup +verilator+rand+reset+2 +verilator+seed+8",
             "+test=powerup +verilator+rand+reset+2 +verilator+seed+9",
             "+test=powerup +verilator+rand+reset+2 +verilator+seed+10",
             "+test=powerup +verilator+rand+reset+2 +verilator+seed+11",
             "+test=powerup +verilator+rand+reset+1"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["link_out_data[31]"]
reason = "every response kind (0x3, 0x4, 0x5) has bit 31 clear"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["link_rst_n"]
to     = ["u_tx_port.u_link_halt_sync.*"]
stages = 2
modes  = ["func"]
reason = "link_rst_n enters the transmit domain through a two-stage sync_cell that halts the link queues' reads; two stages leave the halt ahead of the pointer of any word that the link queues take after the fall (three stages and one edge), and resolve for most of a tx_clk period"

[[crossing]]
scheme = "reset"
from   = ["tx_rst_n", "link_rst_n"]
modes  = ["func"]
reason = "each reset pin enters its own domain through a three-stage synchronizer; the transmit logic then enters reset from u_tx_port once the link side reports the port closed"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo_*.wr_gray*", "u_fifo_*.rd_gray*", "u_fifo_*.wr_binary[3]", "u_fifo_*.rd_binary[3]",
          "u_tx_port.close_request", "u_tx_port.close_ack", "u_link_port.closed"]
reason = "Gray-coded FIFO pointers (whose top bit synthesis shares with the binary count) and the close handshake, each bit into a three-stage sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo_*.storage*"]
reason = "FIFO words, read only into flops whose enable follows the synchronized pointers"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"
