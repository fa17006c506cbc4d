#!/usr/bin/env python3
import os
import subprocess
import sys
from pathlib import Path

# The real timer, after which the first arrival at a gate's output loses its format.
code = subprocess.run(sys.argv[1:]).returncode
figures = Path(os.environ["DUTY_FIGURES"])
lines = figures.read_text().splitlines()
first = next(n for n, line in enumerate(lines) if line.startswith("FIGURE arrival") and " gclk (" in line)
lines[first] = lines[first].replace(") r ", ") rise ", 1)
figures.write_text("\n".join(lines) + "\n")
sys.exit(code)
