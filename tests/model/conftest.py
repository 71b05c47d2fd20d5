# ----------------------------------------------------------------------------
# conftest.py  Repository root on the import path
# ----------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..")))
