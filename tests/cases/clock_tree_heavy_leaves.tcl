# Bad input for the clock tree check: 40 fF more on every net that reaches
# a register's clock pin, as if the leaves were routed far too long

foreach pin [all_registers -clock_pins] {
  set_load 40 [get_nets -of_objects $pin]
}
