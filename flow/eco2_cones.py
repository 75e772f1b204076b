"""Fan-in cones of ECO 2's changed points, written as a patch for the import step, as ECO 1's are.

Usage: eco2_cones.py NEW.v CHANGED.txt PATCH.txt
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco1_cones  # noqa: E402

if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    eco1_cones.PREFIX = "eco2_"
    eco1_cones.main(*sys.argv[1:])
