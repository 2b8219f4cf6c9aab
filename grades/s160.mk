# THE 160 MHz SPEED GRADE
# The core clock at 6.25 ns; everything else is the block's. The settings in
# which the grade's stages differ from the block's are passed to make by name.
s160_CORE_PERIOD := 6.25
s160_FUNC_SDC := constraints/s160/func.sdc
s160_SETTINGS := FUNC_SDC=$(s160_FUNC_SDC)

# FLOORPLAN
# The bank address registers sit by their multiplexers instead of at the bank
# pins, since their input cone lies between the bank rows.
s160_SETTINGS += FREE_PIN_REGISTERS='u_banks.address*'

# PINS
# Every pin where release 1.2 has it (grades/release_1_2_pins.txt, written
# from release 1.2's final DEF by flow/pin_positions.py).
s160_PINS := grades/release_1_2_pins.txt
s160_SETTINGS += PIN_POSITIONS=$(s160_PINS)
