# Curlew-PIMC faults that need no layout
# Every configuration of the block includes this file: the four-state reset check and the bench each catch these.

[[fault]]
name = "pending_no_reset"
patch = "tests/faults/pending_no_reset.patch"
command = "scripts/fourstate.sh"
says = "fourstate: FAIL"

# The clip flag, each fault caught by the bench
[[fault]]
patch = "tests/faults/clip_set_without_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_set_over_clears.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_read_clear_unserved.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_flag_in_bit5.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_clear_by_hresetn.patch"
fails = "bench"
