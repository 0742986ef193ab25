# a virtual clock alone, so no register is timed
create_clock -name outside -period 20.0
