# Test session settings

import os
import sys

# Keep bytecode and the BLAS pool out of the way: the tree is shared and so are the cores.
sys.dont_write_bytecode = True
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
