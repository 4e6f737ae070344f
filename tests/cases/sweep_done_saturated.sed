# deliberate test bug: a completed sweep is taken up for SWEEP_DONE even when SCRUB_SWEEPS has saturated and does not count it
s/assign sweep_counted = sweep_done && scrub_sweeps != '1;/assign sweep_counted = sweep_done;/
