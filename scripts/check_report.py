misses = []


def report(name, value, ok, detail=""):
    print(f"{'ok  ' if ok else 'MISS'} {name}: {value}{'  ' + detail if detail else ''}")
    if not ok:
        misses.append(name)


def verdict():
    print(f"{len(misses)} misses")
    return 1 if misses else 0
