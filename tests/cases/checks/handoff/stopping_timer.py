import sys

# Stands in for a timer that dies in the middle of reading the constraints.
print("check_sdc: link start")
print("check_sdc: linked")
print("check_sdc: read start")
sys.exit(0)
