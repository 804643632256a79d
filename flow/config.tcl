# floorplan
set fp(site) asap7sc7p5t
set fp(utilization) 0.52
set fp(aspect) 1.6
set fp(core_margin) 1.08
# outline frozen at RTL freeze
set fp(core_width) 229.662
set fp(core_height) 142.560
set fp(keepout_size) 20.0
set fp(keepout_x) 0.60
set fp(keepout_y) 0.45
set fp(keepout_layers) {M1 M2 M3 M4 M5}
set fp(keepout_clearance) 1.0
set fp(hist_channel) 8.5
set fp(acc_channel) 7.0
set fp(acc_east_gap) 30.0
set fp(macro_pin_pitch) 0.048
set fp(macro_halo) 1.0
set fp(min_row_piece) 14.0
set fp(tap_cell) TAPCELL_ASAP7_75t_R
set fp(tap_distance) 25
set fp(pin_layer_h) M4
set fp(pin_layer_v) M5
set fp(pin_margin) 4.0
set fp(clock_pocket_rows) 3

# power grid: width spacing pitch offset
set pdn(pin_layer) M9
set pdn(rail_width) 0.018
set pdn(M5) {0.12 0.072 5.4 0.3}
set pdn(M6) {0.288 0.096 5.4 0.513}
set pdn(M7) {0.544 0.544 10.8 1.0}
set pdn(M8) {1.6 1.6 21.6 2.0}
set pdn(M9) {1.6 1.6 21.6 2.0}
set pdn(macro_M5) {0.12 0.072 2.16 0.5}
set pdn(macro_halo) 0.3
set pdn(cut_pitch_M6_M7) 0.078
set pdn(cut_pitch_M8_M9) 0.114

# scan
set scan(chains) 16
set scan(noc_chains) 1
set scan(plain_flops) {u_rst_*.sync_stage1_reg* u_rst_*.sync_stage2_reg*}
set scan(enable_fanout) 24
set scan(enable_buffer) BUFx4_ASAP7_75t_R

# placement
set place(density) 0.55
set place(setup_margin) 20

# clock tree, in the libraries' ps
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(root_buffer) BUFx12f_ASAP7_75t_L
set cts(leaf_buffer) BUFx4_ASAP7_75t_L
set cts(max_skew) 25
set cts(max_slew) 60
set cts(setup_margin) 20
set cts(hold_margin) 10
set cts(macro_tolerance) 8
set cts(macro_stages) 4
set cts(pocket_reach) 2.0
set cts(pocket_slew) 40

# routing
set route(signal_layers) M2-M7
set route(clock_layers) M5-M7
set route(adjustment) 0.25
set route(setup_margin) 10
set route(hold_margin) 10
set route(slew_margin) 10
set route(fill_cells) {DECAPx*_ASAP7_75t_R FILLER*_ASAP7_75t_R DECAPx*_ASAP7_75t_L FILLER*_ASAP7_75t_L}

# engineering change
set eco(setup_margin) 0
set eco(hold_margin) 0

# spare cells
set spare(fraction) 0.010
set spare(reach) 25.0
set spare(mix) {INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 XNOR2x1_ASAP7_75t_R 1 DFFHQNx1_ASAP7_75t_R 1}
set spare(tie_cell) TIELOx1_ASAP7_75t_R
set spare(ties) 2
set spare(units) {sorter:u_sort_l0,u_sort_l1 history:u_hist_l0,u_hist_l1 norm_acc:u_norm cfar:u_cfar report:u_fifo,u_port ingress:u_ingress,u_hop}
