# The base design, on the kit as installed: nothing beyond signoff/walpole_arq.toml
