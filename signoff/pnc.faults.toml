# FIRST DESIGN REVIEW
[[fault]]
name = "review_half_rate_issue"
patch = "tests/faults/review_half_rate_issue.patch"
fails = "bench:run/test=envelope"

[[fault]]
name = "review_no_bank_unflagged"
patch = "tests/faults/review_no_bank_unflagged.patch"
fails = "bench:run/test=envelope"

[[fault]]
name = "review_combiner_bank_from_head"
patch = "tests/faults/review_combiner_bank_from_head.patch"
fails = "bench:run/test=configs"

[[fault]]
name = "review_commit_at_once"
patch = "tests/faults/review_commit_at_once.patch"
fails = "bench:run/test=commit"

[[fault]]
name = "review_gate_reset_force"
patch = "tests/faults/review_gate_reset_force.patch"
fails = "bench:run/test=resets"

[[fault]]
name = "review_number_valid_kept"
patch = "tests/faults/review_number_valid_kept.patch"
fails = "bench:run/test=resets"

[[fault]]
name = "review_pattern_minimum"
patch = "tests/faults/review_pattern_minimum.patch"
fails = "bench:run/test=patterns"

[[fault]]
name = "review_ramp_double_step"
patch = "tests/faults/review_ramp_double_step.patch"
fails = "bench:run/test=workload"

# SECOND DESIGN REVIEW
[[fault]]
name = "review_commit_copies_number"
patch = "tests/faults/review_commit_copies_number.patch"
fails = "bench:run/test=commit"

[[fault]]
name = "review_shared_reciprocals"
patch = "tests/faults/review_shared_reciprocals.patch"
fails = "bench:run/test=configs"

[[fault]]
name = "review_shadow_write_pending"
patch = "tests/faults/review_shadow_write_pending.patch"
fails = "bench:run/test=commit"

[[fault]]
name = "review_clear_both_cycles"
patch = "tests/faults/review_clear_both_cycles.patch"
fails = "bench:run/test=errors"

# SRAM CLOCK GATE REVIEW
# The workload run checks its data against the model and passes with this fault; only the capture assertion
# fails it.
[[fault]]
name = "review_late_capture"
patch = "tests/faults/review_late_capture.patch"
fails = "bench:run/test=workload"
