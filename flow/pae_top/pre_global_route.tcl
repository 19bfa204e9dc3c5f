# About 970 nets cross the west strip upwards where the register block meets
# the key derivation core (the key, the commands and the read data), against
# about 1,000 vertical tracks at the platform's derating of 0.25, and global
# routing ended with 62 cells overflowed. M5 and M7 carry no cell pins, so
# they are derated less.
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M7 0.10
