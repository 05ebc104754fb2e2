# ---------------------------------------------------------------------------
# ot_order_ports.sdc   Ordering port budgets by interface
# ---------------------------------------------------------------------------

# Every ordering output is driven by a flop and every input reaches a flop
# through a short path. With 400 ps kept inside each side of a boundary
# and 450 ps for the top route, 850 ps of the cycle lie outside a port.
set external_max 850

# An input is launched by a register of the top or of the other partition,
# clocked at the mean arrival. The fastest clock-to-output of the kit's scan
# flops (SDFHx4 and SDFHx1 in RVT at the fast corner, least load, early
# derate) is 32 ps, so no input changes sooner than 30 ps after the edge.
# An output is captured by such a register, whose hold time at the fast
# corner lies between -9 and +8 ps at the slews of these nets, so 0 ps is
# kept for it. Flat timing of the whole hierarchy checks both.
set input_min  30
set output_min 0

# ---------------------------------------------------------------------------
# Events from banks
# ---------------------------------------------------------------------------

set event_in  [get_ports {
    evt_valid[*] evt_kind[*] evt_line[*] evt_wb[*] evt_id[*] evt_sector[*]
    evt_release[*] evt_snp_id[*] evt_snp_inv[*] evt_snp_sector[*] evt_state[*]
}]
set event_out [get_ports {evt_ready[*]}]
set_input_delay  {*}$outside -max $external_max $event_in
set_input_delay  {*}$outside -min $input_min $event_in
set_output_delay {*}$outside -max $external_max $event_out
set_output_delay {*}$outside -min $output_min $event_out

# ---------------------------------------------------------------------------
# Identifier grants
# ---------------------------------------------------------------------------

set grant_in  [get_ports {gnt_ready[*]}]
set grant_out [get_ports {gnt_valid[*] gnt_id[*]}]
set_input_delay  {*}$outside -max $external_max $grant_in
set_input_delay  {*}$outside -min $input_min $grant_in
set_output_delay {*}$outside -max $external_max $grant_out
set_output_delay {*}$outside -min $output_min $grant_out

# ---------------------------------------------------------------------------
# Completion notices
# ---------------------------------------------------------------------------

set notice_in  [get_ports {ntc_ready[*]}]
set notice_out [get_ports {ntc_valid[*] ntc_line[*]}]
set_input_delay  {*}$outside -max $external_max $notice_in
set_input_delay  {*}$outside -min $input_min $notice_in
set_output_delay {*}$outside -max $external_max $notice_out
set_output_delay {*}$outside -min $output_min $notice_out

# ---------------------------------------------------------------------------
# Completions
# ---------------------------------------------------------------------------

set completion_in  [get_ports {cpl_valid cpl_id[*]}]
set completion_out [get_ports {cpl_ready}]
set_input_delay  {*}$outside -max $external_max $completion_in
set_input_delay  {*}$outside -min $input_min $completion_in
set_output_delay {*}$outside -max $external_max $completion_out
set_output_delay {*}$outside -min $output_min $completion_out

# ---------------------------------------------------------------------------
# Responses
# ---------------------------------------------------------------------------

set response_in  [get_ports {rsp_ready}]
set response_out [get_ports {rsp_valid rsp_data[*]}]
set_input_delay  {*}$outside -max $external_max $response_in
set_input_delay  {*}$outside -min $input_min $response_in
set_output_delay {*}$outside -max $external_max $response_out
set_output_delay {*}$outside -min $output_min $response_out

# ---------------------------------------------------------------------------
# Status
# ---------------------------------------------------------------------------

set status_out [get_ports {rel_done flush_done err_cpl pwt_used[*] cq_used[*]}]
set_output_delay {*}$outside -max $external_max $status_out
set_output_delay {*}$outside -min $output_min $status_out

# ---------------------------------------------------------------------------
# Reset and test
# ---------------------------------------------------------------------------

set test_in  [get_ports {rst scan_en scan_in[*]}]
set test_out [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max $external_max $test_in
set_input_delay  {*}$outside -min $input_min $test_in
set_output_delay {*}$outside -max $external_max $test_out
set_output_delay {*}$outside -min $output_min $test_out
