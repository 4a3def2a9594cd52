# Layout picture from a DEF

import os
import sys

# KLayout leaves the script's folder off the module path.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import save_picture

save_picture(layout, image, macros)
