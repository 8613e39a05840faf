"""Cell classes of LEF files."""
from pathlib import Path

PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP"}


def read_lef_classes(paths):
    """Return {master: class} with the class words of each MACRO, such as 'CORE SPACER'."""
    classes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                classes[master] = "CORE"
            elif master and words and words[0] == "CLASS":
                classes[master] = " ".join(words[1:3]) if words[1] in ("CORE", "PAD") and len(words) > 2 \
                    else words[1]
            elif master and words == ["END", master]:
                master = None
    return classes


def is_physical(kind):
    """Whether a class is fill, decap, tap or end cap, which carry no logic."""
    return kind in PHYSICAL_CLASSES or kind.startswith("ENDCAP")
