import sys
from pathlib import Path

# Lets the tests import the model package from any working directory.
sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
