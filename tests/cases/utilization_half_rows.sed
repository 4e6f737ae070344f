# deliberate test bug: every second placement row dropped from a routed DEF, so the
# same cells stand over half the row area and utilization doubles
/^ROW ROW_[0-9]*[13579] /d
