include = ["signoff/tusker_cge.limits.toml", "signoff/eco2/common.toml"]
design = "eco/design-eco2.json"
name = "tusker_cge-eco2-control"

# Release 1.2 changes the register file and STATUS logic of the control unit only. Every other
# unit is simulated as written, with the modules inside it, so that the mutant draw falls in
# control and in the connections of the top, which cannot be kept.

# MUTANTS IN THE CONTROL UNIT ALONE
[[mutants.keep]]
module = "caliper_sequencer"
reason = "unchanged since release 1.1, and its mutants are drawn by tusker_cge-eco2"

[[mutants.keep]]
module = "caliper_table"
reason = "unchanged since release 1.1, and its mutants are drawn by tusker_cge-eco2"

[[mutants.keep]]
module = "clock_gate"
reason = "unchanged since release 1.1, and its mutants are drawn by tusker_cge-eco2"

[[mutants.keep]]
module = "edge_locator"
reason = "unchanged since release 1.1, and its mutants are drawn by tusker_cge-eco2"

[[mutants.keep]]
module = "fit_engine"
reason = "unchanged since release 1.1, and its mutants are drawn by tusker_cge-eco2"

[[mutants.keep]]
module = "profile"
reason = "unchanged since release 1.1, and its mutants are drawn by tusker_cge-eco2"

[[mutants.keep]]
module = "reset_sync"
reason = "unchanged since release 1.1, and its mutants are drawn by tusker_cge-eco2"

[[mutants.keep]]
module = "ring_node"
reason = "unchanged since release 1.1, and its mutants are drawn by tusker_cge-eco2"

[[mutants.keep]]
module = "sampler"
reason = "unchanged since release 1.1, and its mutants are drawn by tusker_cge-eco2"

[[mutants.keep]]
module = "tile_buffer"
reason = "unchanged since release 1.1, and its mutants are drawn by tusker_cge-eco2"

[[mutants.keep]]
module = "tile_loader"
reason = "unchanged since release 1.1, and its mutants are drawn by tusker_cge-eco2"
