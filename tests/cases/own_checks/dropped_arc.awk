# Broken on purpose: turns a good Liberty model into one whose est_valid pin has lost its first timing arc
/pin\("est_valid"\)/ { in_pin = 1 }
in_pin && !dropping && /timing\(\) \{/ { dropping = 1; depth = 0 }
dropping {
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0) { dropping = 0; in_pin = 0 }
    next
}
{ print }
