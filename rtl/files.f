rtl/synchronizer.sv
rtl/reset_synchronizer.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/sram_256x256.sv
rtl/sram_256x32.sv
rtl/cell_hash.sv
rtl/hash_inserter.sv
rtl/brick_loader.sv
rtl/neighbor_cell.sv
rtl/probe_sequencer.sv
rtl/candidate_fetch.sv
rtl/distance_lane.sv
rtl/neighbor_list.sv
rtl/list_writer.sv
rtl/neighbor_search.sv
rtl/multiplier_18x18.sv
rtl/squarer_18.sv
rtl/renormalizer.sv
rtl/matrix_square_loop.sv
rtl/covariance_accumulator.sv
rtl/rsqrt_seed_table.sv
rtl/rsqrt_unit.sv
rtl/normal_orient.sv
rtl/normal_pipeline.sv
rtl/label_vote.sv
rtl/plane_score.sv
rtl/plane_select.sv
rtl/label_refine.sv
rtl/visited_map.sv
rtl/walk_queue.sv
rtl/walk_slots.sv
rtl/component_walk.sv
rtl/config_sync.sv
rtl/status_sync.sv
rtl/apb_regs.sv
rtl/point_input_port.sv
rtl/result_output_port.sv
rtl/split_counter.sv
rtl/engine_control.sv
rtl/wadmal_pse.sv
