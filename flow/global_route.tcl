# Repair at global route keeps every cell on its threshold voltage. Left free, it moved cells of
# paths that had met to slower thresholds for leakage, and took up to 43 ps from endpoints that the
# tree stage had closed, more than the clock tree's margin.
set ::env(SKIP_VT_SWAP) 1
