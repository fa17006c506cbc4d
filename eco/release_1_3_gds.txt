# Time-free hashes of release 1.3's GDS files (rebuild of 81ff16c), written by
# eco/start_check.py --content-hash; their full hashes are in the release's manifest.
tic_lane/tic_lane.gds 79a541e967ac676a3bfb1d764e267247f9746cb22a1d6e7ca2821ee863b62adb
tic_top/tic_top.gds 00eab0496e076574fedcfadfee59d6e2fc2b7ede9089c779c74e16d7ac523b6c
