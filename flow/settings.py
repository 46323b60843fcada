import re

SET = re.compile(r"^set\s+(\w+)\s+(\{[^{}]*\}|\S+)\s*$")


def read_settings(path):
    values = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = SET.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: not a plain set command: {line}")
            value = match.group(2)
            values[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return values
