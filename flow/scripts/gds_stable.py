import os
import sys

import klayout.db as db

# the stream carries no creation or modification time, so the same database gives the same bytes
path = sys.argv[1]
layout = db.Layout()
layout.read(path)
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(path + ".tmp", options)
os.replace(path + ".tmp", path)
