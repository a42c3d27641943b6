# B0 core clock period in ps (900 MHz), read ahead of func.sdc
set core_period 1111
