# declared clock latency from the clock port to each bank's clk pin, in ps, by corner
set declared_bank_latency [dict create SS 260 FF 160]
set latency_tolerance 25

set insertion_limit 595
set skew_limit 100
set hold_buffer_limit_pct 10
