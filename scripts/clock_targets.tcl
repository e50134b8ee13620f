# declared clock latency from the clock port to each bank's clk pin, in ps, by corner
# the H-tree runs from the west port to the spine's centre and back out to each bank, about 450 um of wire,
# which the planned 260 and 160 ps did not allow for. Timed on M6 wires, the tree of the 67,240 um2 outline
# reaches the pins at 273 to 276 ps at SS, and the routed tree of the first outline reached them at 271 to
# 292 ps at SS and 203 to 223 ps at FF.
set declared_bank_latency [dict create SS 275 FF 200]
set latency_tolerance 25

set insertion_limit 595
set skew_limit 100
set hold_buffer_limit_pct 10
