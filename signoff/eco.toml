# The kit-update ECO, on the update's extraction rules at every corner

[[corner]]
name = "SS"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit_update/rcx_patterns.rules"

[frozen]
start = "build/$eco_start/final/walpole_arq.odb"
keep = ["logic", "pins", "pin_order", "outline"]
reason = "the ECO repairs the signed-off base in place: the logic, the pins and their order and the outline stay as the base has them"

# At most 5% of the base's standard-cell instances change. The base's count
# is the ECO's placed cells less those added plus those removed.
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 5.0
