# Power of feu_compact at the full factor rate: the sign-off workload between
# the ends of its 10th and 30th factor records, twenty factor periods of 426
# cycles at 1.111 ns with no pose load or drain between them.
include = "signoff/feu_compact.toml"
name = "feu_compact_full_rate"

[power]
from_ns = 6165
to_ns = 15640
