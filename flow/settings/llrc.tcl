# FLOORPLAN (um)
set edge_margin 2.0                 ;# die edge to the partitions
set buffer_column 3.0               ;# more rows west of the aligner, for the read-buffer port buffers
set slice_channel 8.0               ;# between neighbouring slices
set band_height 16.0                ;# top band between the slices and the aligner
set hub_channel 6.0                 ;# aligner to hub
set hub_width 18.0
set core_margin 1.08                ;# die edge to the first row
set partition_halo 1.08             ;# rows kept clear around each partition
set placement_grid {0.432 2.16}     ;# sites and M3 to M5 tracks in x, rows and M4 tracks in y
set tap_distance 25

# PINS
set pin_pitch 0.192
set pin_depth 0.4

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set routing_adjustment 0.1
set routing_adjustment_m2 0.3       ;# M2 also carries the pin access of the dense band
set routing_adjustment_m6 0.0       ;# M6 and M7, the buses' layers over the partitions
set congestion_iterations 3
set route_threads 12                 ;# the top routes alone, after the partitions; 20 GB at 8 threads
set eco_rounds 2                    ;# the second round repairs hold on the first round's extracted route

# POWER
set mesh_layers {M8 M9}
set mesh_pitch 10.0                 ;# M8, nearest pitch that puts pairs on both partitions' strap middles
set mesh_width 2.0                  ;# M8 straps, the layer's widest
set mesh_pair_gap 1.0               ;# between a VDD and a VSS strap of M8, the spacing that wide M8 needs
set mesh_vertical_pitch 5.0         ;# M9; 1.6 um straps at 10 um left the partitions 3 to 6% below the bumps
set mesh_vertical_width 1.5         ;# 1 um apart, the spacing that wide M9 needs
set band_strap_pitch 4.32
set stack_rows 2                    ;# rows of cuts in a via stack from M5 to the mesh
set midline_groups 3                ;# stacks on the pairs at the partitions' middles, one above the other
set midline_group_rows 7            ;# rows each: a 534 nm M6 landing, under the 640 nm limit; 21 rows in the 2 um strap
set bump_layer M9
set bump_pitch 50.0                 ;# between bumps of one rail
set bump_pad 16.0

# SCAN
set scan_chains 4
set scan_column_width 10.0          ;# columns that each chain walks up and down

# PLACEMENT
set place_density 0.6
set placement_bins 128
set port_buffer_cell BUFx4_ASAP7_75t_L
set port_gate_outputs {rb_page_ready rb_sense_ready dec_bit_ready dec_llr_valid} ;# each with its reset-stage register by its pin
set port_gate_depth 4               ;# cells searched back from such an output for its register
set dec_llr_rows 4                  ;# rows of the dec_llr output register under its pins
set enable_fanout 24                ;# loads of a leaf buffer of the dec_llr enable tree
set enable_branches 4               ;# buffers that a branch or the root of that tree drives
set enable_leaf_cell BUFx6f_ASAP7_75t_L
set enable_branch_cell BUFx12f_ASAP7_75t_L
set enable_root_cell BUFx16f_ASAP7_75t_L
set scan_enable_fanout 24           ;# loads of a leaf buffer of the scan enable tree
set scan_enable_branches 8          ;# buffers that a branch or the root of that tree drives
set scan_enable_leaf_cell BUFx6f_ASAP7_75t_L
set scan_enable_branch_cell BUFx12f_ASAP7_75t_L
set scan_enable_root_cell BUFx16f_ASAP7_75t_L
set scan_repeater_spacing 70.0      ;# um between repeaters on the partitions' scan links
set scan_repeater_cell BUFx6f_ASAP7_75t_L

# CLOCK TREE AND REPAIR
set clock_buffer_cell BUFx12f_ASAP7_75t_L
set trunk_spacing 40.0              ;# um between the buffers that feed the trunk
set trunk_levels 3                  ;# eight leaves along the band
set clock_delay_cell BUFx2_ASAP7_75t_R
set delay_step 31.0                 ;# ps, one delay cell at SS on the global route, in front of a tap
set balance_rounds 4
set hold_margin 10                  ;# ps over the SDC's hold uncertainty
set aligner_output_hold_margin 15  ;# ps more at the registers behind the aligner's index outputs
set slew_margin 20                  ;# percent under the slew and capacitance limits
set crossing_buffer BUFx12f_ASAP7_75t_L ;# drives a read-buffer net across the aligner, about 200 um of M6
set legalize_displacement {2000 250} ;# sites and rows: a buffer that repair puts over a partition reaches the nearest rows
set max_wire_length 160             ;# um, longest unbuffered net after repair; 151 is the buffers' optimum spacing
