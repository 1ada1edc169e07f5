design = "designs/kdbf.json"
