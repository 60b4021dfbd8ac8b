# Hand-off figures: IR, power and timing tables and pictures for the documents
