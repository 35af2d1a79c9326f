# testbench simulation by poppy; tools/README.rst has the version

# $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS)
simulate = poppy sim -f $(1) --top $(2) --seed $(3) --threads 1 --build-threads 4 $(4)
