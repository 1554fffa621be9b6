# Written by make_case.py beside it. Edit the script, not this file.
set spare_bin 100.0
set spare_unit_share 0.25
set spare_reach 150.0
set spare_register_bits 4
