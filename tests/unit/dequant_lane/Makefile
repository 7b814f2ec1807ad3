REPO := $(abspath ../../..)
BUILD ?= $(REPO)/build/dequant_lane
CASES := $(REPO)/tests/cases
SIM := $(BUILD)/obj/Vtb_dequant_lane
SOURCES := $(REPO)/rtl/slice/erc_dequant_lane.sv tb_dequant_lane.sv

.PHONY: test lint vectors sweep bad-vector generated random synth sta clean

test: lint generated vectors sweep bad-vector

lint:
	verilator --lint-only -Wall $(REPO)/rtl/slice/erc_dequant_lane.sv

$(SIM): $(SOURCES)
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -j 2 -Wno-fatal --top-module tb_dequant_lane -Mdir $(BUILD)/obj $(SOURCES)

vectors: $(SIM)
	$(SIM) +vectors=$(CASES)/dequant_vectors.hex +seed=1

sweep: $(SIM)
	$(SIM) +vectors=$(CASES)/dequant_sweep.hex +seed=2

RANDOM_COUNT ?= 200000
RANDOM_SEED ?= 7

random: $(SIM)
	python3 $(REPO)/model/gen_dequant_vectors.py --out $(BUILD)/random --random $(RANDOM_COUNT) --seed $(RANDOM_SEED)
	$(SIM) +vectors=$(BUILD)/random/dequant_random.hex +seed=$(RANDOM_SEED)

# The bench must report a mismatch when one expected result is wrong.
bad-vector: $(SIM)
	python3 -c "import sys; lines = open(sys.argv[1]).read().splitlines(); fields = lines[2000].split(); fields[3] = '%08x' % (int(fields[3], 16) ^ 1); lines[2000] = ' '.join(fields); open(sys.argv[2], 'w').write('\n'.join(lines) + '\n')" $(CASES)/dequant_vectors.hex $(BUILD)/bad_vectors.hex
	if $(SIM) +vectors=$(BUILD)/bad_vectors.hex > $(BUILD)/bad_vectors.log 2>&1; then echo "bench passed a wrong vector"; exit 1; fi
	grep -q "MISMATCH vector 1999" $(BUILD)/bad_vectors.log
	echo "bench rejects a wrong vector"

# The committed vector files must match their generator.
generated:
	python3 $(REPO)/model/gen_dequant_vectors.py --out $(BUILD)/cases
	cmp $(BUILD)/cases/dequant_vectors.hex $(CASES)/dequant_vectors.hex
	cmp $(BUILD)/cases/dequant_sweep.hex $(CASES)/dequant_sweep.hex

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(strip $(foreach vt,RVT LVT,$(foreach group,SIMPLE AO OA INVBUF,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))))
SEQ_LIBS := $(foreach vt,RVT LVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

synth:
	test -n "$(CELL_LIBS)" || { echo "no ASAP7 libraries under $(LIB_DIR)"; exit 1; }
	mkdir -p $(BUILD)/lib
	for lib in $(CELL_LIBS); do gunzip -c $$lib > $(BUILD)/lib/$$(basename $$lib .gz); done
	cp $(SEQ_LIBS) $(BUILD)/lib/
	cd $(BUILD) && REPO=$(REPO) yosys -q -l synth.log -c $(CURDIR)/synth_lane.tcl
	grep -E "cells$$|DFF|Chip area" $(BUILD)/stat.txt

sta: synth
	cd $(BUILD) && sta -no_splash -exit $(CURDIR)/sta_lane.tcl | tee sta.log

clean:
	rm -rf $(BUILD)
