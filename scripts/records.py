# ======================================================================
# records.py
# Tab-separated records of the report sessions
# ======================================================================

"""Reading of the records that the timing report sessions write: one
item a line, fields separated by tabs, blank and '#' lines skipped."""


class RecordError(Exception):
    pass


def record_lines(path):
    """Yields where, line and fields of each line that holds an item."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise RecordError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        yield f"{path}:{number}", line, line.split("\t")
