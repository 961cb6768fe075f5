set ::so::libs [list "macro0.lib" "macro1.lib"]
