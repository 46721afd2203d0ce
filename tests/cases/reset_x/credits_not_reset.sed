# file: rtl/chp_port_tx.sv
# expect: unknown control outputs
s/^      request_credits <= '0;/      request_credits <= request_credits;/
