# ============================================================================
# mullein_dmc.toml
# Sign-off configuration of the Mullein-DMC block
# ============================================================================

include = "signoff/mullein_dmc.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/mullein_dmc/base/1_synth.v"
odb   = "build/flow/results/asap7/mullein_dmc/base/6_final.odb"
gds   = "build/flow/results/asap7/mullein_dmc/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

# ============================================================================
# Crossings
# ============================================================================

# Each fault flag crosses alone as a level, and its acknowledgement and the
# safe reset reach clk_core the same way (specification, section 2.4)
[[crossing]]
scheme = "synchroniser"
from   = ["u_fault.core_flag", "u_fault.safe_acknowledge", "u_reset_safe.second_stage"]
reason = "one-bit fault levels and their acknowledgements, two stages each way, and the safe reset into clk_core"

# Each reset is asserted asynchronously and released through its own
# synchronizer (specification, section 2.3)
[[crossing]]
scheme = "reset"
from   = ["rst_safe_n"]
to     = ["u_reset_safe.first_stage", "u_reset_safe.second_stage"]
reason = "rst_safe_n sets the two clk_safe synchronizer stages asynchronously"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_core.first_stage", "u_reset_core.second_stage"]
reason = "rst_core_n sets the two clk_core synchronizer stages asynchronously"

# ============================================================================
# Scan
# ============================================================================

# The RTL declares the scan ports with the outputs tied low; the flow swaps
# in scan flip-flops and stitches the chains after global placement
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after global placement"

# ============================================================================
# Power
# ============================================================================

# Feed points stand for the SoC's bumps: each supply on a 50 um grid, on its
# M9 straps, which lie 25 um apart from the core's west edge
[power]
sources.VDD = [["M9", 6.16, 25.0], ["M9", 6.16, 75.0], ["M9", 56.16, 25.0], ["M9", 56.16, 75.0], ["M9", 106.16, 25.0], ["M9", 106.16, 75.0], ["M9", 156.16, 25.0], ["M9", 156.16, 75.0], ["M9", 206.16, 25.0], ["M9", 206.16, 75.0]]
sources.VSS = [["M9", 29.16, 25.0], ["M9", 29.16, 75.0], ["M9", 79.16, 25.0], ["M9", 79.16, 75.0], ["M9", 129.16, 25.0], ["M9", 129.16, 75.0], ["M9", 179.16, 25.0], ["M9", 179.16, 75.0]]

# The register-file view has no power, so each SRAM is counted at 0.6 mW
macro_mw.fakeregfile_32x46 = 0.6
