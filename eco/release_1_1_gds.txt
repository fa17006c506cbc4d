# Time-free hashes of release 1.1's GDS files (sign-off 06 build), written by
# eco/start_check.py --content-hash; their full hashes are in the release's manifest.
tic_lane/tic_lane.gds 410d2eb41761f68c77a4b8472a2caa89905bd8352f97a0649486aa3277cebbf5
tic_top/tic_top.gds 57c9bfaf79f74364f89554e89c7c51a1f63bd75f9364f64425e57ed52c4e311d
