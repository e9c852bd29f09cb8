# Four-state simulation of a layout netlist: the cells' specify blocks are
# left out, so the kit's models run with zero delay
NETLIST_SIM = $(SIM4) -nospecify --timescale 1ns/1ps --seed 1 \
  --threads $(NETLIST_THREADS) --build-threads $(NETLIST_THREADS)
