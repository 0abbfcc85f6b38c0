# POPPY
POPPY ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1

sim_options = --seed $(SIM_SEED) --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# $(call simulate,FILELIST,TOP,LOG,PLUSARGS)
simulate = $(POPPY) sim $(sim_options) -f $(1) --top $(2) $(4) > $(3) 2>&1

# Netlists run without the cells' specify blocks, so the kit's models act
# with zero delay and no timing check can turn a bit into X.
# $(call simulate_gates,FILELIST,TOP,LOG,PLUSARGS)
simulate_gates = $(POPPY) sim $(sim_options) -nospecify -f $(1) --top $(2) $(4) > $(3) 2>&1

# REGRESSION
# The team simulator's column in the regression tables
SIM_NAME := simulator
SIM_ERROR_LINES := ^(ERROR|FATAL):|: error:

# Every row of ROWS (the plusargs of one run) runs on one compile. Row N
# leaves OUT/N.log and the line "N STATUS SECONDS" in OUT/status.txt, STATUS
# being exit=CODE or the batch's word for another end (timeout). The log
# holds the row's error stream, where compile warnings go, ahead of its
# output, so that the bench's verdict stays its last line. The batch records no run time, so the
# seconds are taken from the row's output file, from its creation to its
# last write, or are the time-out.
# $(call simulate_batch,FILELIST,TOP,ROWS,OUT,JOBS,TIMEOUT)
simulate_batch = rm -rf $(4) && mkdir -p $(4) && \
  { $(POPPY) batch --plain --lanes $(3) --out $(4)/batch -j $(5) --timeout $(6) --compile-timeout 900 \
      --seed $(SIM_SEED) --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS) -f $(1) --top $(2) \
      > $(4)/batch.log 2>&1; \
    while read -r row verdict kind word; do \
      output=$(4)/batch/rows/$$row; \
      seconds=0; \
      if test -f $$output/stdout; then \
        cat $$output/stderr $$output/stdout > $(4)/$$row.log; \
        seconds=$$(stat -c '%.3W %.3Y' $$output/stdout | awk '{printf "%.2f", $$2 - $$1}'); \
      fi; \
      word=$${word:-$$kind}; \
      test "$$word" != timeout || seconds=$(6); \
      echo "$$row $${word/status=/exit=} $$seconds"; \
    done < $(4)/batch/records.txt > $(4)/status.txt; }
