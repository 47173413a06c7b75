# Scan shift simulation: poppy builds the bench with Verilator's options, included by the Makefile
SCAN_VERILATE = poppy verilate
