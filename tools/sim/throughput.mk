# Throughput at the planned write-buffer depth

THROUGHPUT_DIR := $(BUILD)/throughput_wb8

.PHONY: throughput-wb8

# Run the workload with WB_ENTRIES at 8 on a copy of the package, since the bench may not override
# a parameter. Fails unless the run passes and prints its figure.
throughput-wb8:
	@echo "throughput-wb8: workload run with WB_ENTRIES = 8"
	rm -rf $(THROUGHPUT_DIR)
	mkdir -p $(THROUGHPUT_DIR)
	sed 's/localparam int WB_ENTRIES = [0-9]*;/localparam int WB_ENTRIES = 8;/' rtl/swc_pkg.sv > $(THROUGHPUT_DIR)/swc_pkg.sv
	grep -q 'localparam int WB_ENTRIES = 8;' $(THROUGHPUT_DIR)/swc_pkg.sv
	python3 -c "import json; d = json.load(open('designs/swc_top.json')); \
		d['files'] = ['$(THROUGHPUT_DIR)/swc_pkg.sv' if f == 'rtl/swc_pkg.sv' else f for f in d['files']]; \
		json.dump(d, open('$(THROUGHPUT_DIR)/swc_top.json', 'w'))"
	tools/sim/run_bench.sh --verilator --design $(THROUGHPUT_DIR)/swc_top.json --out $(THROUGHPUT_DIR)/sim workload
	grep -h -E '^FIGURE read_cycles_per_mb' $(THROUGHPUT_DIR)/sim/test=workload*.log
	grep -q -x 'BENCH PASS' $(THROUGHPUT_DIR)/sim/test=workload*.log
