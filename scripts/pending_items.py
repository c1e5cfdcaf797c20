"""Open items of signoff/pending for the project's own checks.

A row is the item's name, which starts with the check's prefix, and its
reason of at least three words. Rows of other checks and comments are
passed over; a row of this check without its reason is an error.
"""


class PendingError(Exception):
    pass


def read_pending(path, prefix):
    rows = {}
    if not path.exists():
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or not words[0].startswith(prefix):
            continue
        reason = words[1].strip() if len(words) > 1 else ""
        if len(reason.split()) < 3:
            raise PendingError(f"{path}:{number}: {words[0]} needs its reason")
        rows[words[0]] = reason
    return rows
