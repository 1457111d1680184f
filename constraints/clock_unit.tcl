# CLOCK UNIT CELLS
set core_mux      u_clk/u_core_or.u_cell
set cfg_cell      u_clk/u_cfg_clk_mux.u_cell
set gate_a        u_clk/u_a_gate.u_cell
set gate_b        u_clk/u_b_gate.u_cell
set fe_mux        u_clk/u_fe_clk_mux.u_cell
