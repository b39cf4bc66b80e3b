rtl/clock_gate.sv
rtl/ec_above_store.sv
rtl/ec_cdf_store.sv
rtl/ec_coder.sv
rtl/ec_coder_adapt.sv
rtl/ec_coder_bitin.sv
rtl/ec_coder_carry.sv
rtl/ec_coder_packer.sv
rtl/ec_coder_renorm.sv
rtl/ec_coder_scale.sv
rtl/ec_coder_select.sv
rtl/ec_config.sv
rtl/ec_count_unit.sv
rtl/ec_engine.sv
rtl/ec_engine_divider.sv
rtl/ec_engine_merge.sv
rtl/ec_lane.sv
rtl/ec_request_queue.sv
rtl/ec_reset_pipeline.sv
rtl/ec_response_queue.sv
rtl/ec_ring.sv
rtl/ec_slot_merge.sv
rtl/ec_slot_rotate.sv
rtl/pyrrhotite_ec.sv
rtl/sram_256x256.sv
rtl/sram_256x64.sv
rtl/sync_2ff.sv
