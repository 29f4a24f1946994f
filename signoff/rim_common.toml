# ============================================================================
# rim_common.toml : modes, macros, scan and crossings of both revisions
# ============================================================================

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rim.sdc"]
vars = { RIM_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/rim.sdc"]
vars = { RIM_MODE = "shift" }

# ============================================================================
# Macros
# ============================================================================

# Simulation models with chirp-buffer error injection and the macro
# datasheets' access rules as assertions
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after synthesis"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst", "hprot", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]",
          "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]",
          "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "AHB-Lite inputs that no register uses: word addresses only, NONSEQ and SEQ alike, no burst or protection checks, registers of at most 16 bits"

[[allow]]
what   = "constant_output"
names  = ["hresp"]
reason = "every transfer gets an OKAY response"

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_dsp_n"]
to     = ["u_reset_sync.stage0", "u_reset_sync.stage1"]
modes  = ["func"]
reason = "asynchronous assert, release through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_sync.stage1"]
to     = ["u_cdc_hclk.u_sync_dsp_reset.stage0"]
reason = "the hclk side learns that the clk_dsp domain is in reset, so configuration writes need not wait"

[[crossing]]
scheme = "other"
from   = ["u_reset_sync.stage1"]
to     = ["u_cdc_hclk.copy_token"]
modes  = ["func"]
reason = "the datapath reset resets the crossing's copy token only while hresetn is also low; released by the datapath reset alone, it comes while hresetn holds the rounds and the token's next state equals its state, so its timing against hclk has no effect"

[[crossing]]
scheme = "synchroniser"
from   = ["bist_start"]
to     = ["u_bist.u_sync_start.stage0"]
reason = "asynchronous BIST start pin"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_hclk.request", "u_cdc_dsp.acknowledge"]
reason = "four-phase request and acknowledge of the configuration round"

[[crossing]]
scheme   = "qualified"
from     = ["u_cdc_hclk.word_threshold", "u_cdc_hclk.word_cancel_enable", "u_cdc_hclk.word_bist_request", "u_cdc_hclk.word_copy_token"]
gated_by = ["u_cdc_dsp.u_sync_request.stage1"]
reason   = "configuration word held while the request is high, captured on the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_cdc_dsp.snapshot_*"]
gated_by = ["u_cdc_hclk.u_sync_acknowledge.stage1"]
reason   = "counter snapshot held while the acknowledge is high, captured on the synchronized acknowledge"
