# Simulator command of the lockstep run (mk/lockstep.mk)

# Compile the bench with both releases and the checker; the cache keeps the build between runs
LOCKSTEP_SIMULATE = poppy sim --cache $(LOCKSTEP_DIR)/cache $(foreach list,$(LOCKSTEP_MODEL_LISTS),-f $(list)) \
  -f $(LOCKSTEP_DIR)/design.f -f $(LOCKSTEP_DIR)/r14/files.f $(LOCKSTEP_DIR)/lockstep_check.sv $(LOCKSTEP_BENCH) \
  --top wadmal_pse_tb --timescale 1ns/1ps --threads $(LOCKSTEP_THREADS) --build-threads $(LOCKSTEP_THREADS)
