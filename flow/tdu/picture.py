# Layout picture of the placed top

import os
import sys

# KLayout runs the script without flow/lib on the module path.
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lib"))
from layout_picture import save_picture

# add the partition's abstract to the kit's LEFs
save_picture(def_file, image, macros, [os.path.abspath(partition)])
