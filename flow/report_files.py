import sys


def read(path, tool):
    try:
        return open(path).read()
    except OSError:
        sys.exit(f"{tool}: {path} is missing")
