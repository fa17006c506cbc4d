import os

# Pin the numerical libraries to one thread before NumPy loads; the block loop adds one reader thread.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")
