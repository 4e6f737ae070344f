# deliberate test bug: a limit of zero is judged like any other, so every count sets IRQ_STATUS.CE_LIMIT
s/assign ce_limit_reached = ce_limit != '0 \&\&/assign ce_limit_reached =/
