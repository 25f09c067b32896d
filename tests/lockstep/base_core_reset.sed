/sync_cell u_core_running (/,/);/{
  s/sync_cell u_core_running (/sync_cell #(.RESET_VALUE(1'b1)) u_core_running (/
  s/\.rst_n(rst_n)/.rst_n(presetn)/
  s/\.d(1'b1)/.d(rst_n)/
}
