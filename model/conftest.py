import os

# Pin the numerical libraries to one thread; the block loop runs one reader thread beside the main one.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")
