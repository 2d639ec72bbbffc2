# Reference model and protocol models

MODEL_BUILD := build/model
MURPHI_RUN := python3 scripts/murphi_run.py --build $(MODEL_BUILD)/murphi --timeout 300 --threads 4

.PHONY: model model-test model-check

# Run the model self-tests
model-test:
	python3 model/test_gsu_model.py
	python3 model/test_model_check.py

# Check both Murphi models
model: model-test
	$(MURPHI_RUN) murphi/link.m
	$(MURPHI_RUN) murphi/link.m --name link_column3 --set COLUMN=3 --set QUEUE_DEPTH=3 --set RESULT_DEPTH=4 --set SLOTS=4
	$(MURPHI_RUN) murphi/pipeline.m
	$(MURPHI_RUN) murphi/pipeline.m --name pipeline_shared_address --set SHARED_ADDRESS=true --threads 1 --expect-error "write lands in its own record"

# Compare the top bench's random run with the model
MODEL_SIM := $(MODEL_BUILD)/sim
MODEL_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MODEL_SOURCES := rtl/gsu_pkg.sv $(filter-out rtl/gsu_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard tb/models/*.v) $(wildcard tb/gsu_tb*.sv)

model-check: model-test
	@test -f tb/gsu_tb.sv || { echo "model-check: tb/gsu_tb.sv is missing"; echo "model-check: FAIL"; exit 1; }
	mkdir -p $(MODEL_SIM)
	verilator --binary --timing -j 4 -Wno-fatal --top-module gsu_tb -Mdir $(MODEL_SIM) -Irtl -Itb -v $(MODEL_CELLS) $(MODEL_SOURCES)
	$(MODEL_SIM)/Vgsu_tb +test=random +print_beats > $(MODEL_BUILD)/random.log || { tail -20 $(MODEL_BUILD)/random.log; echo "model-check: bench failed"; exit 1; }
	python3 scripts/model_check.py $(MODEL_BUILD)/random.log
