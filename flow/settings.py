"""Read the plain 'set name value' lines of a flow settings file."""

import re

SET_LINE = re.compile(r"^\s*set\s+(\w+)\s+(\S+)\s*$")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = SET_LINE.match(line)
            if not match:
                continue
            name, value = match.groups()
            try:
                settings[name] = float(value) if "." in value else int(value)
            except ValueError:
                settings[name] = value
    return settings
