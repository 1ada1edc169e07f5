design = "designs/kdbf_part.json"
