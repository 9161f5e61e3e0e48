.PHONY: formal formal-fails

FORMAL_SOURCES = formal/seq_alloc.sby formal/seq_alloc_env.sv formal/seq_alloc_invariants.sv \
                 formal/seq_rotation_window.sv tests/unit/ICGx1_ASAP7_75t_R.sv rtl/lib/vcq_clock_gate.sv \
                 $(addprefix rtl/part/,vcq_seq.sv vcq_queue.sv vcq_request.sv vcq_feed.sv vcq_stats.sv vcq_quant.sv \
                   vcq_pack.sv)
ROTATION_SOURCES = formal/rotation_window.sby formal/rotation_window_env.sv formal/seq_rotation_window.sv \
                   tests/unit/ICGx1_ASAP7_75t_R.sv rtl/lib/vcq_clock_gate.sv \
                   $(addprefix rtl/part/,vcq_fwht.sv vcq_fwht_cross_stage.sv vcq_fwht_lane_stage.sv)

# no forced allocation of the sequencer meets a full page queue; a proof that ends undecided fails
formal: build/formal/seq_alloc.pass

# the rotation stays inside the window that stands in for it in the sequencer proof
build/formal/rotation_window.pass: $(ROTATION_SOURCES)
	@mkdir -p build/formal
	rm -f $@
	sby -f -d build/formal/rotation_window_prove formal/rotation_window.sby prove
	touch $@

build/formal/seq_alloc.pass: build/formal/rotation_window.pass $(FORMAL_SOURCES)
	rm -f $@
	sby -f -d build/formal/seq_alloc_prove formal/seq_alloc.sby prove
	touch $@

# The same property on a copy whose sequencer reads back the group it is writing and whose queue is never
# ready, where it must fail, and the rotation window one cycle narrower at either end, where it must fail too.
formal-fails: $(FORMAL_SOURCES) $(ROTATION_SOURCES)
	@mkdir -p build/formal/bad
	sed 's/record_count\[out_head\] != 2.d0 && record_old\[out_head\] != out_record;/record_count[out_head] != 2'"'"'d0;/' \
	  rtl/part/vcq_seq.sv > build/formal/bad/vcq_seq.sv
	sed 's/assign alloc_ready = region_count != 3.d4;/assign alloc_ready = 1'"'"'b0;/' rtl/part/vcq_queue.sv \
	  > build/formal/bad/vcq_queue.sv
	! cmp -s rtl/part/vcq_seq.sv build/formal/bad/vcq_seq.sv
	! cmp -s rtl/part/vcq_queue.sv build/formal/bad/vcq_queue.sv
	status=0; sby -f -d build/formal/seq_alloc_bad formal/seq_alloc.sby bad || status=$$?; test $$status -eq 2
	status=0; sby -f -d build/formal/rotation_window_early formal/rotation_window.sby early || status=$$?; \
	  test $$status -eq 2
	status=0; sby -f -d build/formal/rotation_window_late formal/rotation_window.sby late || status=$$?; \
	  test $$status -eq 2
