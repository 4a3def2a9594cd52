# Damaged copies of text views

import sys


def rewrite(edit):
    """Copy the file named first on the command line to the second, each line through edit, which
    returns the line to write or None to leave it out."""
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            kept = edit(line)
            if kept is not None:
                writer.write(kept)
    return source, target


def drop_spef_nets(count):
    """Leave out the first nets of a SPEF, each from its *D_NET line to its *END."""
    dropped = 0
    skipping = False

    def edit(line):
        nonlocal dropped, skipping
        if line.startswith("*D_NET") and dropped < count:
            skipping = True
            dropped += 1
        if not skipping:
            return line
        if line.startswith("*END"):
            skipping = False
        return None

    source, target = rewrite(edit)
    if dropped < count:
        sys.exit(f"{source} has only {dropped} nets")
    print(f"dropped {dropped} nets of {source} in {target}")
