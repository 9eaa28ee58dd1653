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
