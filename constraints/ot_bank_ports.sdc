# ---------------------------------------------------------------------------
# ot_bank_ports.sdc    Bank port budgets by interface
# ---------------------------------------------------------------------------

# Every bank output is driven by a flop and every input reaches a flop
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
# Update bus
# ---------------------------------------------------------------------------

set update_in  [get_ports {req_valid req_cmd[*] req_op[*] req_line[*] req_mask[*] req_range[*]}]
set update_out [get_ports {req_ready}]
set_input_delay  {*}$outside -max $external_max $update_in
set_input_delay  {*}$outside -min $input_min $update_in
set_output_delay {*}$outside -max $external_max $update_out
set_output_delay {*}$outside -min $output_min $update_out

# ---------------------------------------------------------------------------
# Snoop bus
# ---------------------------------------------------------------------------

set snoop_in  [get_ports {lkp_valid lkp_line[*] lkp_id[*] lkp_inv lkp_sector[*]}]
set snoop_out [get_ports {lkp_ready}]
set_input_delay  {*}$outside -max $external_max $snoop_in
set_input_delay  {*}$outside -min $input_min $snoop_in
set_output_delay {*}$outside -max $external_max $snoop_out
set_output_delay {*}$outside -min $output_min $snoop_out

# ---------------------------------------------------------------------------
# Events to ordering
# ---------------------------------------------------------------------------

set event_in  [get_ports {evt_ready}]
set event_out [get_ports {
    evt_valid evt_kind[*] evt_line[*] evt_wb evt_id[*] evt_sector[*]
    evt_release evt_snp_id[*] evt_snp_inv evt_snp_sector[*] evt_state[*]
}]
set_input_delay  {*}$outside -max $external_max $event_in
set_input_delay  {*}$outside -min $input_min $event_in
set_output_delay {*}$outside -max $external_max $event_out
set_output_delay {*}$outside -min $output_min $event_out

# ---------------------------------------------------------------------------
# Writeback command
# ---------------------------------------------------------------------------

set writeback_in  [get_ports {wb_ready}]
set writeback_out [get_ports {wb_valid wb_line[*] wb_mask[*] wb_id[*] wb_sector[*] wb_cause[*]}]
set_input_delay  {*}$outside -max $external_max $writeback_in
set_input_delay  {*}$outside -min $input_min $writeback_in
set_output_delay {*}$outside -max $external_max $writeback_out
set_output_delay {*}$outside -min $output_min $writeback_out

# ---------------------------------------------------------------------------
# Identifier grants
# ---------------------------------------------------------------------------

set grant_in  [get_ports {gnt_valid gnt_id[*]}]
set grant_out [get_ports {gnt_ready}]
set_input_delay  {*}$outside -max $external_max $grant_in
set_input_delay  {*}$outside -min $input_min $grant_in
set_output_delay {*}$outside -max $external_max $grant_out
set_output_delay {*}$outside -min $output_min $grant_out

# ---------------------------------------------------------------------------
# Completion notices
# ---------------------------------------------------------------------------

set notice_in  [get_ports {ntc_valid ntc_line[*]}]
set notice_out [get_ports {ntc_ready}]
set_input_delay  {*}$outside -max $external_max $notice_in
set_input_delay  {*}$outside -min $input_min $notice_in
set_output_delay {*}$outside -max $external_max $notice_out
set_output_delay {*}$outside -min $output_min $notice_out

# ---------------------------------------------------------------------------
# Status
# ---------------------------------------------------------------------------

set status_out [get_ports {init_busy err_proto late_write}]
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
