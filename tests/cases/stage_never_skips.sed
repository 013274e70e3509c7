# Deliberate bad case for the stage check: the runner ignores its record and runs every time.
s/^    if output.exists() and recorded == text:$/    if False:/
