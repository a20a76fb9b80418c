[tasks]
prove_depth5 prove depth5
prove_depth6 prove depth6
prove_depth7 prove depth7
prove_depth8 prove depth8
cover_depth5 cover depth5
cover_depth6 cover depth6
cover_depth7 cover depth7
cover_depth8 cover depth8

[options]
prove: mode prove
cover: mode cover
cover: depth 40

[engines]
prove: abc pdr
cover: smtbmc

[script]
depth5: read_slang kogel_xbr_pkg.sv sync_2ff.sv clock_gate.sv kit_cells.sv rx_fifo.sv rx_fifo_pointer_check.sv --top rx_fifo_pointer_check -G FIFO_DEPTH=5
depth6: read_slang kogel_xbr_pkg.sv sync_2ff.sv clock_gate.sv kit_cells.sv rx_fifo.sv rx_fifo_pointer_check.sv --top rx_fifo_pointer_check -G FIFO_DEPTH=6
depth7: read_slang kogel_xbr_pkg.sv sync_2ff.sv clock_gate.sv kit_cells.sv rx_fifo.sv rx_fifo_pointer_check.sv --top rx_fifo_pointer_check -G FIFO_DEPTH=7
depth8: read_slang kogel_xbr_pkg.sv sync_2ff.sv clock_gate.sv kit_cells.sv rx_fifo.sv rx_fifo_pointer_check.sv --top rx_fifo_pointer_check -G FIFO_DEPTH=8
prep -top rx_fifo_pointer_check

[files]
../../rtl/kogel_xbr_pkg.sv
../../rtl/sync_2ff.sv
../../rtl/clock_gate.sv
../../tb/kit_cells.sv
../../rtl/rx_fifo.sv
rx_fifo_pointer_check.sv
