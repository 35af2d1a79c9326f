# netlist simulation by poppy: four states from X, kit cell models without their specify blocks;
# tools/README.rst has the version

# $(call simulate_gates,FILE_LIST,TOP,PLUSARGS)
simulate_gates = poppy sim -f $(1) --top $(2) --seed 1 -nospecify --threads 1 --build-threads 4 $(3)
