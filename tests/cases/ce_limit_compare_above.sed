# deliberate test bug: the limit compare loses its +1, so the counter must pass the limit
s/(pending\[i\] & ~ce_limit), 1'b1};/(pending[i] \& ~ce_limit), 1'b0};/
