# Register names through synthesis

# Keep every register that the RTL writes, so that each flop of the netlist is one register bit of the
# RTL under its own name. Merged copies left the RTL comparison of sign-off without partners for 413
# register bits, and every register behind them unproved.
setattr -set keep 1 t:$*dff*
