# testbench simulation by poppy; tools/README.rst has the version

# $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS)
simulate = poppy sim -f $(1) --top $(2) --seed $(3) --threads 1 --build-threads 4 $(4)

# the same run under the tool's own name
.PHONY: bench-poppy
bench-poppy: bench-sim
