# Hold repair after the setup repair

# Repair hold once more
# The setup repair resizes the drivers of the memory-test broadcast nets,
# which took a port path into bank 3 from 0.09 to 0.007 ns of hold at the
# fast corner (run r52).
source eco/01_hold.tcl
