# deliberately bad input for the clock table: the fast corner's declared latency is missing
set declared_bank_latency [dict create SS 260]
set latency_tolerance 25

set insertion_limit 595
set skew_limit 100
set hold_buffer_limit_pct 10
