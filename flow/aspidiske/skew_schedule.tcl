# ----------------------------------------------------------------------
# skew_schedule.tcl  Scheduled core_clk offsets of the top level
# ----------------------------------------------------------------------
# Offsets in ps from the mean arrival of the unscheduled sinks at SS,
# negative for early. Sinks are clock pins, matched by full name.

set skew_schedule {
    {banks       -60 {u_cell_buffer.g_bank*.u_bank.u_macro/clk}}
    {links        35 {u_llm.u_link_store.g_bank*.u_link_ram.u_macro/?clk}}
    {free_lists   60 {u_llm.u_free_lists.g_macro*.u_free_ram.u_macro/?clk}}
    {bank_choice -30 {u_llm.u_free_lists.best_bank*/CLK}}
    {flow_flag    40 {u_ingress.i1_flag*/CLK}}
    {ingress_ctl -20 {u_ingress.i0_valid*/CLK u_ingress.i0_eop*/CLK u_ingress.i0_queue*/CLK
                      u_ingress.expect_first*/CLK u_ingress.ready_q*/CLK u_core_reset.stage2*/CLK}}
    {ingress_hdr -20 {u_ingress.i0_hash*/CLK u_ingress.i0_bytes*/CLK}}
}

# Groups whose slack is reported beside the schedule and that stay on
# the balanced tree
set skew_candidates {
    {queue_state  0 {u_llm.g_queue*/CLK}}
    {bank_row     0 {u_cell_buffer.*/CLK}}
    {free_depths  0 {u_llm.u_free_lists.g_bank*/CLK}}
    {link_store   0 {u_llm.u_link_store.*/CLK}}
}
