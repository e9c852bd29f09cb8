"""Reader for a level's settings file, which holds only Tcl 'set' lines."""

import re
from pathlib import Path

NUMBER = re.compile(r"^-?\d+(\.\d*)?([eE]-?\d+)?$")


class SettingsError(Exception):
    pass


def _words(text):
    """Split Tcl text into words, keeping braced groups whole."""
    words = []
    i = 0
    while i < len(text):
        char = text[i]
        if char.isspace():
            i += 1
        elif char == "{":
            depth = 1
            j = i + 1
            while j < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                j += 1
            if depth:
                raise SettingsError("unbalanced braces")
            words.append(("braced", text[i + 1:j - 1]))
            i = j
        else:
            j = i
            while j < len(text) and not text[j].isspace():
                j += 1
            words.append(("bare", text[i:j]))
            i = j
    return words


def _value(kind, text):
    if kind == "bare":
        return float(text) if NUMBER.match(text) else text
    words = _words(text)
    return [_value(k, t) for k, t in words]


def read_settings(path):
    """Every 'set NAME VALUE' of the file; any other statement is an error."""
    settings = {}
    statement = ""
    depth = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not statement and (not line.strip() or line.lstrip().startswith("#")):
            continue
        statement += line + "\n"
        depth += line.count("{") - line.count("}")
        if depth > 0:
            continue
        words = _words(statement)
        statement = ""
        if len(words) != 3 or words[0] != ("bare", "set"):
            raise SettingsError(f"{path}:{number}: not a 'set NAME VALUE' line")
        settings[words[1][1]] = _value(*words[2])
    if statement:
        raise SettingsError(f"{path}: unbalanced braces at the end")
    return settings
