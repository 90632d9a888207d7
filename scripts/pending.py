"""Keys of signoff/pending, the list of what is not met yet."""

PENDING = "signoff/pending"


def pending_keys():
    """The first word of every row; an absent list holds no key, so every miss fails."""
    keys = set()
    try:
        with open(PENDING) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys
