# mutants drawn from the configuration link, the unit that the patch changes, and from the top, which
# mutants.keep cannot name: every other unit is simulated as written. Selected with -D mutants=link.
[[mutants.keep]]
module = "bch_decoder"
reason = "unchanged by the patch; its mutants are drawn in the whole-design run"

[[mutants.keep]]
module = "chase_decoder"
reason = "unchanged by the patch; its mutants are drawn in the whole-design run"

[[mutants.keep]]
module = "drain"
reason = "unchanged by the patch; its mutants are drawn in the whole-design run"

[[mutants.keep]]
module = "llr_input"
reason = "unchanged by the patch; its mutants are drawn in the whole-design run"

[[mutants.keep]]
module = "staircase_builder"
reason = "unchanged by the patch; its mutants are drawn in the whole-design run"

[[mutants.keep]]
module = "syndrome_store"
reason = "unchanged by the patch; its mutants are drawn in the whole-design run"

[[mutants.keep]]
module = "window_control"
reason = "unchanged by the patch; its mutants are drawn in the whole-design run"
