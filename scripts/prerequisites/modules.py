# Prints each named module that does not import in the interpreter that runs this file
# KLayout hands the names over as -rd modules='...', any other interpreter on its command line.

import importlib
import sys

names = globals().get("modules", "").split() or sys.argv[1:]
for name in names:
    try:
        importlib.import_module(name)
    except Exception as error:
        print(f"missing {name}: {type(error).__name__}: {error}")
print(f"modules: {len(names)} tried")
