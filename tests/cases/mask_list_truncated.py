# =============================================================================
# mask_list_truncated.py : GDS cut off after its first 64 kB
# =============================================================================

# expect: ^FAIL  mask_list: cannot read .*end-of-file

import sys

source, target = sys.argv[1:3]
with open(source, "rb") as handle:
    head = handle.read(65536)
with open(target, "wb") as handle:
    handle.write(head)
