# ---------------------------------------------------------------------------
# bench.mk    Partition testbench of ot_order
# ---------------------------------------------------------------------------

ORDER_TB_DIR := $(BUILD_DIR)/tb_order
ORDER_TB_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/ot_order.json"))["files"]))')

.PHONY: bench-order

# The runs are those that signoff/ot_order.toml lists for the bench, so
# that this target and the sign-off mutant check run the same ones.
bench-order:
	@mkdir -p $(ORDER_TB_DIR)
	verilator --binary --timing -j 2 --top-module ot_order_tb -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --Mdir $(ORDER_TB_DIR)/obj -o ot_order_tb \
	    $(ORDER_TB_RTL) tb/models/ICGx1_ASAP7_75t_R.sv tb/ot_tb_pkg.sv tb/ot_order_tb.sv \
	    > $(ORDER_TB_DIR)/build.log 2>&1 || { tail -n 30 $(ORDER_TB_DIR)/build.log; exit 1; }
	@$(PYTHON) -c 'import tomllib; config = tomllib.load(open("signoff/ot_order.toml", "rb")); \
	    print("\n".join(run for bench in config["extra_bench"] if bench["top"] == "ot_order_tb" for run in bench["plusargs"]))' \
	    > $(ORDER_TB_DIR)/runs
	@status=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  $(ORDER_TB_DIR)/obj/ot_order_tb $$run +period_ns=1.25 > $(ORDER_TB_DIR)/$$name.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(ORDER_TB_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "PASS  $$name"; \
	  else \
	    echo "FAIL  $$name  $$(grep -m1 'BENCH FAIL' $(ORDER_TB_DIR)/$$name.log)"; \
	    status=1; \
	  fi; \
	done < $(ORDER_TB_DIR)/runs; \
	[ -s $(ORDER_TB_DIR)/runs ] && exit $$status || { echo "no runs listed"; exit 1; }
