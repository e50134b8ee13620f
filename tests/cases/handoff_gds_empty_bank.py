import sys

import klayout.db as db

# the top streamed before the bank had a layout: the bank's cell is kept and left empty
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
bank = layout.cell("icache_bank")
if bank is None:
    sys.exit(f"no cell icache_bank in {source}")
bank.clear()
layout.cleanup()
layout.write(target)
