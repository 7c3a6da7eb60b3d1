# Scan order within each chain, once the clock trees are built
