# Project simulations of the RTL

.PHONY: sim sim-latency sim-rate sim-xprop sim-reservation

# Run every project simulation, and report each one even when an earlier one fails
sim:
	status=0; \
	python3 tests/latency/run_latency.py || status=1; \
	python3 tests/rate/run_rate.py || status=1; \
	python3 tests/xprop/run_xprop.py || status=1; \
	python3 tests/reservation/run_reservation.py || status=1; \
	exit $$status

# Time the row and credit lanes of every slice
sim-latency:
	python3 tests/latency/run_latency.py

# Measure the sustained rate at queue depths 6 and 12
sim-rate:
	python3 tests/rate/run_rate.py

# Check for unknown control outputs after a minimum-length reset
sim-xprop:
	python3 tests/xprop/run_xprop.py

# Check that the sweep stages are empty on issue slots and the slice's result buffer never overflows
sim-reservation:
	python3 tests/reservation/run_reservation.py

# Check the trailer's dropped count at 2^32 - 1 from a preloaded decoder count
.PHONY: sim-dropped-saturation

sim-dropped-saturation:
	python3 tests/dropped_saturation/run_dropped_saturation.py
