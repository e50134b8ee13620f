[[timing.port]]
name = ["req_valid", "req_tag*", "req_set*", "req_half", "req_client*", "req_wave*"]
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["req_credit"]
modes = ["func"]
output_ns = [0.0, 0.500]
load_ff = 5.0

[[timing.port]]
name = ["ret_pop"]
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ret_head_valid", "ret_head_client*", "ret_next_valid", "ret_next_client*"]
modes = ["func"]
output_ns = [0.0, 0.600]
load_ff = 5.0

[[timing.port]]
name = ["ret_data*", "ret_wave*", "ret_tag*", "ret_set*", "ret_half"]
modes = ["func"]
output_ns = [0.0, 0.500]
load_ff = 5.0

[[timing.port]]
name = ["miss_ready"]
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["miss_valid", "miss_tag*", "miss_set*", "miss_entry*", "miss_client*", "miss_wave*"]
modes = ["func"]
output_ns = [0.0, 0.550]
load_ff = 10.0

[[timing.port]]
name = ["fill_valid", "fill_entry*", "fill_last", "fill_data*"]
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["cmd_valid", "cmd_op", "cmd_tag*", "cmd_set*", "inject_tag", "inject_data"]
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["cmd_done", "bank_idle", "init_done", "err_tag", "err_data"]
modes = ["func"]
output_ns = [0.0, 0.500]
load_ff = 5.0

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.700]
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
