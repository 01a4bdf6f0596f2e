include = ["signoff/tusker_cge-f135.limits.toml", "signoff/modes-f135.toml", "signoff/common.toml", "signoff/feed-full.toml"]
design = "design.json"
name = "tusker_cge-f135-control"

[files]
synth = "build/synth/tusker_cge.v"
def = "build/layout/final/tusker_cge.def"
gds = "build/layout/final/tusker_cge.gds"

# MUTANTS IN THE CONTROL UNIT ALONE
# Every other unit is simulated as written, with the modules inside it, so that the draw falls in
# control and in the connections of the top, which cannot be kept. Run with --only mutants.
[[mutants.keep]]
module = "caliper_sequencer"
reason = "simulated as written so that the draw falls in control, and tusker_cge-f135 draws its mutants"

[[mutants.keep]]
module = "caliper_table"
reason = "simulated as written so that the draw falls in control, and tusker_cge-f135 draws its mutants"

[[mutants.keep]]
module = "clock_gate"
reason = "simulated as written so that the draw falls in control, and tusker_cge-f135 draws its mutants"

[[mutants.keep]]
module = "edge_locator"
reason = "simulated as written so that the draw falls in control, and tusker_cge-f135 draws its mutants"

[[mutants.keep]]
module = "fit_engine"
reason = "simulated as written so that the draw falls in control, and tusker_cge-f135 draws its mutants"

[[mutants.keep]]
module = "profile"
reason = "simulated as written so that the draw falls in control, and tusker_cge-f135 draws its mutants"

[[mutants.keep]]
module = "reset_sync"
reason = "simulated as written so that the draw falls in control, and tusker_cge-f135 draws its mutants"

[[mutants.keep]]
module = "ring_node"
reason = "simulated as written so that the draw falls in control, and tusker_cge-f135 draws its mutants"

[[mutants.keep]]
module = "sampler"
reason = "simulated as written so that the draw falls in control, and tusker_cge-f135 draws its mutants"

[[mutants.keep]]
module = "tile_buffer"
reason = "simulated as written so that the draw falls in control, and tusker_cge-f135 draws its mutants"

[[mutants.keep]]
module = "tile_loader"
reason = "simulated as written so that the draw falls in control, and tusker_cge-f135 draws its mutants"
