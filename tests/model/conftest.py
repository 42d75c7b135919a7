# ============================================================================
# conftest.py : import paths for the model tests
# ============================================================================

import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
for path in (os.path.join(ROOT, "model"), os.path.join(ROOT, "scripts"),
             os.path.dirname(os.path.abspath(__file__))):
    if path not in sys.path:
        sys.path.insert(0, path)
